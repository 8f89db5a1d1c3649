Control
=======

The control unit (``svm_registers``) holds the register file, the SPI slave that
gives the vehicle computer access to it, the two-wire masters of the camera
deserializers and view serializers, and the status counters. The SPI slave,
the register file and the two-wire masters run in clk_ctrl. The active
register set, the staging set and the counters run in clk_mem. The register
map and the apply rules seen by the host are in the interface chapter and the
register table. This chapter adds what a unit test needs to know about the
ports and the timing inside the controller.

Ports
-----

================================ ========= ========== =====================================================
Port                             Direction Domain     Meaning
================================ ========= ========== =====================================================
``clk_ctrl``, ``reset_ctrl``     in        clk_ctrl   control clock and its synchronous reset
``clk_mem``, ``reset_mem``       in        clk_mem    memory clock and its synchronous reset
``spi_sck``, ``spi_cs_n``,       in        none       SPI pins, synchronized inside
``spi_mosi``
``spi_miso``, ``spi_miso_oe``    out       clk_ctrl   MISO data and its output enable (high impedance
                                                      while ``spi_miso_oe`` is low)
``irq_n``                        out       clk_ctrl   interrupt, low while an enabled cause is set
``twi_scl_oe[5:0]``,             out       clk_ctrl   pull SCL or SDA of master n low while high
``twi_sda_oe[5:0]``
``twi_scl_in[5:0]``,             in        none       line levels, synchronized inside
``twi_sda_in[5:0]``
``link_lock[5:0]``               in        none       LOCK pins, cameras 0 to 3 then serializers 0 and 1
``link_pdb[5:0]``                out       clk_ctrl   PDB pins, LINK_CONTROL.pdb
``cam_config[3:0][3:0]``         out       clk_ctrl   CAM_CONFIG bits per camera, synchronized by capture
``domain_reset_mem``,            out       clk_ctrl   DOMAIN_RESET bits as levels for the reset
``domain_reset_pix0``,                                synchronizers
``domain_reset_pix1``,
``domain_reset_cam[3:0]``,
``domain_reset_ctrl``
``frame_boundary``               in        clk_mem    one-cycle pulse from the output unit
``view_events[1:0]``             in        clk_mem    ``svm_pkg::view_events_t``, one pulse per event
``view_running[1:0]``            in        clk_mem    raster running levels
``cam_frame_valid[3:0]``,        in        clk_mem    one pulse per camera frame published, frame
``cam_frame_invalid[3:0]``,                           invalid, and output frame with the camera dropped
``cam_dropped[3:0]``
``cam_period[3:0][31:0]``        in        clk_mem    last measured frame period
``link_up[3:0]``,                in        clk_mem    link monitor state and cameras shown
``camera_shown[3:0]``
``camera_registers[3:0]``        out       clk_mem    active set, ``svm_pkg::camera_registers_t``
``view_registers[1:0]``          out       clk_mem    active set, ``svm_pkg::view_registers_t``
``registers_applied``            out       clk_mem    one-cycle pulse in the cycle after the swap
================================ ========= ========== =====================================================

Parameter ``TWI_QUARTER`` (default 125) is the length of a quarter SCL period in
clk_ctrl cycles.

SPI slave
---------

SCK, CS_N and MOSI pass through two-flop synchronizers. A rising SCK edge is seen
two to three clk_ctrl cycles after it happens, and MOSI is taken at that point
from its own synchronizer, so MOSI needs only the usual half period of setup.
While CS_N is high the slave returns to the start of a frame, and a partial word
is dropped. A reset leaves the slave ignoring the bus instead, so it takes a
header only after CS_N has been high and never decodes the rest of a frame that
the reset cut.

In a read frame the slave fetches the first word when the 24th header bit has
arrived and every following word when the previous one starts to shift out, so
each fetch has at least eight SCK periods to complete. The fetch takes two
clk_ctrl cycles. Auto-increment reads one word past the last word the master
clocks out. Reads have no side effects, so this extra read is harmless.

MISO moves to the next bit in the clk_ctrl cycle after the rising SCK edge that
sampled the previous bit is seen, 40 to 60 ns after that edge plus the output
delay. At 10 MHz with a 50% duty cycle this is within 10 ns of the falling edge
and leaves the master at least 40 ns of setup, less the board and pad delays. A
slave that waited for the falling edge would add two synchronizer cycles and
would miss the next rising edge at 10 MHz. The first data bit is driven after
the rising edge of the last turnaround bit. MISO is low during the header and
turnaround. ``spi_miso_oe`` follows CS_N through its synchronizer and one
register, so it rises 40 to 60 ns after CS_N falls and falls as long after CS_N
rises.

Register file
-------------

Registers with the ``now`` rule are flops in clk_ctrl and act in the cycle after
the data word completes. ``DOMAIN_RESET`` leaves as levels. Its ``ctrl`` bit
resets clk_ctrl through the reset synchronizer of that domain, which clears the
bit, so it is a pulse of about four clk_ctrl cycles. ``CAM_CONFIG`` leaves as four
bits per camera. ``LINK_CONTROL.lock`` is the LOCK pin after a two-flop
synchronizer.

The shadow set (every register whose rule is ``boundary``) is held in two copies
of a 256-word RAM of 24 bits, one read by the SPI side and one by the apply side.
Word index is address bit 9 followed by address bits 6 to 0. A write stores only
the bits of the field (``VIEW_MODE`` keeps bits 4, 1 and 0), and a read returns
them sign extended where the format is signed. Unmapped words inside the shadow
range read 0 and ignore writes.

Commit and apply
----------------

A write of 1 to COMMIT while no commit is pending raises a request level towards
clk_mem. From then on ``STATUS.commit_busy`` and ``COMMIT`` read 1, every shadow
write is refused with ``STICKY.write_refused`` and ``IRQ_STATUS`` bit 3, and a
further COMMIT write has no effect.

In clk_mem the request is seen after a two-flop synchronizer. The apply side then
reads all 256 shadow words, one per cycle, into the staging flops, and waits six
more cycles. If the request is still high after that, the staging set is
complete and is swapped into the active flops, whole, in the cycle that
``frame_boundary`` is high. The acknowledge then rises. clk_ctrl drops the
request when it sees the acknowledge, clk_mem drops the acknowledge when it sees
the request low, and clk_ctrl ends the commit when it sees the acknowledge low.
At that point ``STATUS.commit_busy`` clears and ``IRQ_STATUS`` bit 0 is set. The
handshake after the swap takes about 200 ns.

Outcome where requests meet:

===================================== ==================================================================
Case                                  Outcome
===================================== ==================================================================
Shadow write while a commit is        Refused, shadow unchanged, ``STICKY.write_refused`` and
pending                               ``IRQ_STATUS`` bit 3 set. Refusal lasts until
                                      ``STATUS.commit_busy`` reads 0.
COMMIT in the same cycle as a         Applies at the following boundary, because the copy takes
boundary                              about 265 clk_mem cycles.
COMMIT shortly before a boundary      Applies at that boundary if the data word of the COMMIT write
                                      completed at least 2.5 us before the boundary pulse, at the
                                      next one if it completed after the pulse, and at one of the
                                      two in between. The set is always applied whole.
clk_ctrl reset during the copy or     The request falls, the apply side abandons the staging set
while waiting for the boundary        and the active set is untouched. The reset also sweeps the
                                      shadow back to its reset values (see below).
clk_ctrl reset after the swap         The active set holds the new values. The acknowledge falls
                                      once clk_mem sees the request low, and ``commit_busy`` reads
                                      1 until then. No apply-done interrupt is raised.
clk_mem reset                         The active set keeps its values and the counters return to
                                      0. A pending commit stays pending and is copied and applied
                                      at the first boundary after the reset ends. Only the board
                                      reset returns the active set to its reset values (every
                                      enable 0, SUBSTITUTE_COLOR 0x108080, GRAY_COLOR 0x808080).
W1C write in the same cycle as a      The new cause stays set.
new cause
===================================== ==================================================================

CAM_CONFIG and LINK_CONTROL.pdb are reset only by the board reset (``reset_ctrl_board``, from RESET_N and
the lock of PLL A) and keep their values through a reset of the clk_ctrl domain alone, because clearing them
would power the links down and stop capture, and every camera would turn gray for several frames. For the
same reason the active register set is reset only by the board reset as seen in clk_mem
(``reset_mem_board``), so after a reset of clk_mem alone the views return with the last applied
calibration as soon as new camera frames are written, without a new COMMIT.

A clk_ctrl reset clears the shadow with a sweep of 256 clk_ctrl cycles (5.1 us)
that writes every word's reset value into both RAM copies. A read during the
sweep returns the reset value for words not yet swept. A shadow write that
arrives during the sweep is held and stored when the sweep ends. At the
interface's highest SCK rate of 10 MHz no data word can complete during the
sweep, because the first needs 56 SCK periods (5.6 us) after CS_N falls.

Status and counters
-------------------

The counters of the register map live in clk_mem. Each event input adds to a
5-bit pending count, and a round robin over the 29 counter slots (FRAME_COUNT,
6 per view, 4 per camera) adds each pending count into a 32-bit RAM entry once
every 29 cycles. The CAM_PERIOD slots carry the ``cam_period`` input instead.
The first lap after a clk_mem reset writes the pending amount alone, which
clears the RAM, so counts start at 0 and no event is lost.

Values reach clk_ctrl through a held snapshot bus. When the previous snapshot
has been acknowledged, clk_mem loads the next slot in turn (index, value), the
sticky causes gathered since the last snapshot and the status levels
(``link_up``, ``camera_shown``, ``view_running``), then flips a request toggle.
clk_ctrl sees the toggle after two flops, copies the bus into a 32-word mirror,
ORs the causes into ``STICKY`` and ``IRQ_STATUS`` and returns the toggle. A
handshake takes about 14 clk_mem cycles plus up to 29 cycles of waiting for the
slot, so a counter read returns a value at most 2 x 29 x 43 clk_mem cycles (about
20 us) old, and a cause reaches ``IRQ_STATUS`` within about 0.4 us.

=================== =========================================================
IRQ_STATUS bit      Set by
=================== =========================================================
0 apply done        end of the commit handshake
1 frame boundary    a boundary since the last snapshot
2 camera state      a change of ``link_up`` or ``camera_shown``
3 sticky error      any ``STICKY`` bit being set, including a refused write
=================== =========================================================

A counter read while clk_mem is in reset returns the value last mirrored. The
request toggle and the snapshot bus are not reset, so a clk_mem reset neither
sends a snapshot nor changes one that clk_ctrl has yet to take. While clk_ctrl
is in reset, its acknowledge follows the request that it sees, so a snapshot
that it has not taken when the reset begins, or that arrives during the reset,
is dropped, and none is taken twice. This holds for the board reset, the lock of
PLL A and DOMAIN_RESET.ctrl, whatever state the toggles held. ``STICKY`` and
``IRQ_STATUS`` therefore read 0 after the reset until a snapshot that clk_ctrl
sees after it carries a cause. A reset of clk_ctrl alone does not clear the
causes that clk_mem has gathered for its next snapshot, so an event in the last
snapshot period before that reset can still set a ``STICKY`` bit after it.
After a clk_ctrl reset the mirror keeps its contents and is refreshed within
one round.

Two-wire masters
----------------

The six masters share one engine, because at 100 kHz a transfer takes about
0.4 ms and the buses are used only for configuration. Writing TWI_CONTROL with
bit 31 set queues a transfer for that master. The engine serves the lowest
waiting master first. ``TWI_STATUS.busy`` is 1 from the write until the STOP
condition has ended. A write to TWI_CONTROL while its master is busy is ignored
as a whole. Only the selected master drives its lines, the others release them.

A transfer is START, device address with W, register address, then for a write
the data byte and STOP, or for a read a repeated START, device address with R,
one data byte answered with NACK, and STOP. A missing acknowledge on any byte
sent by the master sets ``TWI_STATUS.nack`` and ends the transfer with STOP.
``TWI_STATUS.data`` is updated at the end of an acknowledged read.

Each bit takes four quarters of ``TWI_QUARTER`` clk_ctrl cycles (2.5 us at
the default). SCL is pulled low for two quarters, and SDA changes at the end of
the first, so the data hold time is one quarter. SCL is then released, and the
third quarter starts only once SCL is seen high, so a slave that holds SCL low
stretches the clock. SDA is sampled after SCL has been seen high for one
quarter. START and repeated START hold SDA low with SCL high for two quarters,
the repeated START and STOP have two quarters of setup, and STOP is followed by
two quarters of bus free time, three before the next START.

A reset of clk_ctrl releases both lines at once, and a slave that was driving
SDA low then (an acknowledge or a read bit of 0) keeps it low until SCL moves.
Before every START the master therefore reads SDA once SCL has been high for a
quarter, and while SDA is low it sends STOP conditions, at most nine. A bus
still held low after the ninth ends the transfer without a START and sets
``TWI_STATUS.nack``.

The wait for SCL to be seen high adds four clk_ctrl cycles (80 ns) to every
high phase, for the output register and the two-flop synchronizer, plus the rise
time of the bus. Unstretched and with a fast rise, SCL is low for 5 us and high
for 5.08 us, a period of 10.08 us (99.2 kHz).

Clock crossings
---------------

No crossing depends on a timing exception. Each is safe by construction as
listed, and the routed delay bound is what the top-level run must confirm.

========================= =================== ============================= ======================================
Signal                    From / to           Structure                     Bound
========================= =================== ============================= ======================================
SPI pins                  pins / clk_ctrl     two flops each                SCK at most 10 MHz
two-wire lines, LOCK      pins / clk_ctrl     two flops each                far below clk_ctrl
commit request            clk_ctrl / clk_mem  level, two flops              4-phase handshake
commit acknowledge        clk_mem / clk_ctrl  level, two flops              4-phase handshake
shadow RAM (apply copy)   clk_ctrl / clk_mem  dual-clock block RAM          written only while no commit is
                                                                            pending, read only while one is. A
                                                                            read that may overlap a clk_ctrl
                                                                            reset sweep is discarded by the
                                                                            six-cycle check.
snapshot request          clk_mem / clk_ctrl  toggle, two flops             one handshake at a time
snapshot acknowledge      clk_ctrl / clk_mem  toggle, two flops
snapshot bus (50 bits)    clk_mem / clk_ctrl  held from before the toggle   routed delay under 20 ns
                                              until the acknowledge
DOMAIN_RESET, CAM_CONFIG  clk_ctrl / others   levels from flops             synchronized by the receivers
========================= =================== ============================= ======================================

Resources
---------

The out-of-context run record (``runs/ooc-control-output``) gives 2,411 LUTs
(packed TRELLIS_COMB), 6,545 flops, 32 distributed RAM cells and 2 EBR. The
architecture allows 2,000 LUTs and 2 EBR for the registers, the two-wire masters
and the link monitors together, so the LUT figure is an open point. The
staging and active sets are flops (about 2,700 each). The staging set cannot be
held in RAM, because the swap must take one cycle.

Verification status
-------------------

Verilator lint (``--lint-only -Wall`` with ``rtl/control/lint.vlt``) is clean.
The register file unit test of the verification chapter passes with seeds 1
and 2, and so do its trials of a reset after a snapshot with a cause and of
power-up from random flops (``tb-control-reset-snapshot``).

The smoke testbench ``tb/unit/control_smoke`` (bench ``control``) checks ID and
unmapped reads, CAM_CONFIG and LINK_CONTROL, a three-word write and read with
auto-increment and sign extension, the VIEW_MODE mask, commit with a refused
write and the swap at a boundary, the apply-done interrupt, STICKY clearing, a
commit in the same cycle as a boundary, a clk_ctrl reset while a commit waits,
three counters and a period through the snapshot, and a two-wire write, read,
missing acknowledge and stretched write against a behavioural slave, with the
shortest SCL high and low phases (``TWI_QUARTER`` of 8). It passes, and it fails
(7 checks) when run with ``+no_boundary``. It does not check SPI edge timing
against a master's setup and hold, the held write during the shadow sweep, a
clk_mem reset, or any crossing under randomized clock phases. These are left to
the unit tests.

A two-wire transfer cut by a clk_ctrl reset, with the bus clear that follows,
runs at the top level only (``tb-top-twi-bus-clear``, verification chapter).
