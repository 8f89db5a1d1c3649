Clock and reset plan
====================

The controller has eight clock domains. Two PLLs make the four internal clocks from the
25 MHz board reference, and each camera brings its own free-running byte clock. Every
domain has its own reset synchronizer and its own reset bit, and every signal that
leaves a domain crosses through one of the structures listed under clock crossings.

Domains
-------

============== ============ ============================== ===========================================
Clock          Frequency    Source                         Contents
============== ============ ============================== ===========================================
clk_25m        25 MHz       ball C2, board oscillator      PLL reference only
clk_mem        125 MHz      PLL A CLKOP                    SDRAM controllers, port arbiter, frame
                                                           rotation, geometry, tile caches,
                                                           resamplers, line FIFO write sides, link
                                                           monitors
clk_ctrl       50 MHz       PLL A CLKOS                    SPI slave, register file, two-wire masters
clk_pix0       67.5 MHz     PLL B CLKOP                    1080p raster, line FIFO read side,
                                                           video port 0
clk_pix1       33.75 MHz    PLL B CLKOS                    720p raster, line FIFO read side,
                                                           video port 1
cam0..3_pclk   72 MHz       camera balls on PCLKT0_0,      capture front end, stripe RAM write side
               nominal      PCLKT0_1, PCLKT1_0, PCLKT1_1
============== ============ ============================== ===========================================

The camera clocks drift independently of each other and of the reference. Their bound is
the +-100 ppm assumed in the sizing chapter, so they are constrained at 72.0072 MHz. The 25 MHz
oscillator is an assumed board part.

PLL settings
------------

Both PLLs are EHXPLLL cells in ``svm_clocks`` (``rtl/clocks_resets.sv``). The phase
detector runs at f_PFD = f_CLKI / CLKI_DIV. The VCO runs at
f_VCO = f_PFD x CLKFB_DIV x D_fb, where D_fb is the divider of the output that closes the
loop, and every output runs at f_VCO / its divider.

The limits used are an input of 8 to 400 MHz, a phase detector of 3.125 to 400 MHz, a
VCO of 400 to 800 MHz and an output of 3.125 to 400 MHz. They were taken from the
sysCLOCK PLL timing table of the ECP5 family data sheet as quoted in
"ECP5 FPGA Clock Generation" (Project F, section ECP5 PLL Architecture), and they agree
with the limits built into the ecppll calculator of Project Trellis. The data sheet
itself was not read. The zero-phase setting CPHASE = DIV - 1 follows the ECP5 PLL
function of LiteX (ECP5PLL, clock cores for Lattice ECP5).

PLL A, clk_mem and clk_ctrl:

=============== ======= ==========================================
Parameter       Value   Result
=============== ======= ==========================================
CLKI_DIV        1       f_PFD = 25 MHz
FEEDBK_PATH     CLKOP   loop closed through clk_mem (CLKFB = CLKOP)
CLKFB_DIV       5       \
CLKOP_DIV       4       f_VCO = 25 x 5 x 4 = 500 MHz, CLKOP 125 MHz
CLKOP_CPHASE    3       zero phase
CLKOS_DIV       10      CLKOS 50 MHz
CLKOS_CPHASE    9       zero phase
=============== ======= ==========================================

PLL B, clk_pix0 and clk_pix1:

=============== ======== ==============================================
Parameter       Value    Result
=============== ======== ==============================================
CLKI_DIV        1        f_PFD = 25 MHz
FEEDBK_PATH     INT_OS2  loop closed internally through CLKOS2
CLKFB_DIV       1        \
CLKOS2_DIV      27       f_VCO = 25 x 1 x 27 = 675 MHz, CLKOS2 25 MHz
CLKOP_DIV       10       CLKOP 67.5 MHz
CLKOS_DIV       20       CLKOS 33.75 MHz
CPHASE          DIV - 1  zero phase on every output
=============== ======== ==============================================

PLL B cannot close its loop through CLKOP. With CLKOP feedback the output is
f_CLKI x CLKFB_DIV / CLKI_DIV, and 67.5 / 25 = 27 / 10 in lowest terms, so CLKI_DIV must
be a multiple of 10 and f_PFD at most 2.5 MHz, below the 3.125 MHz minimum. CLKOS feedback
fails the same way (33.75 / 25 = 27 / 20). The ecppll calculator confirms this, because
with CLKOP feedback its closest result is 67.857 MHz. Feeding back the spare CLKOS2 at
25 MHz gives f_PFD = 25 MHz and exact outputs. Both outputs of PLL B come from one VCO,
and clk_pix1 is exactly half of clk_pix0.

Each instance carries the attributes FREQUENCY_PIN_CLKI, FREQUENCY_PIN_CLKOP,
FREQUENCY_PIN_CLKOS (and FREQUENCY_PIN_CLKOS2 on PLL B), ICP_CURRENT = 12,
LPF_RESISTOR = 8, MFG_ENABLE_FILTEROPAMP = 1 and MFG_GMCREF_SEL = 2. The loop filter
values are the ones the ecppll calculator writes for every setting. They were not derived
for these VCO frequencies, and lock on silicon has not been observed. PLL A carries
BEL = "X1/Y4/EHXPLL_UL" so that it sits on the upper-left PLL, whose dedicated input is
ball C2. Whether the routed configuration uses the dedicated input path was not checked.
RST, STDBY and the dynamic phase inputs are tied off, so the PLLs run through a board
reset and the domains see running clocks when their resets release.

Synthesis reads the EHXPLLL declaration from the installed Yosys library, because
``read_slang`` needs every module declared::

    read_slang $(yosys-config --datdir)/ecp5/cells_bb.v rtl/clocks_resets.sv ...

Derived constraints
-------------------

Only clk_25m and the four camera clocks have FREQUENCY lines in the LPF. nextpnr
derives the PLL outputs from the input constraint and the divider parameters. This was
checked in the smoke run of the pin plan (``tests/pins/pin_smoke_top.sv``, nextpnr-ecp5
0.11.1, grade 8, seed 1), whose log prints for every output the frequency that the
arithmetic above predicts::

    Input frequency of PLL 'clocks.pll_b' is constrained to 25.0 MHz
    Derived frequency constraint of 67.5 MHz for net clk_pix0
    Derived frequency constraint of 33.8 MHz for net clk_pix1
    Derived frequency constraint of 25.0 MHz for net clocks.pll_b_unused[0]
    Derived frequency constraint of 84.4 MHz for net clocks.pll_b_unused[1]
    Input frequency of PLL 'clocks.pll_a' is constrained to 25.0 MHz
    Derived frequency constraint of 125.0 MHz for net clk_mem
    Derived frequency constraint of 50.0 MHz for net clk_ctrl
    Derived frequency constraint of 62.5 MHz for net clocks.pll_a_unused[0]

The unused outputs confirm the VCO figures (CLKOS3 keeps its default divider of 8, and
500 / 8 = 62.5 MHz and 675 / 8 = 84.4 MHz), and the INT_OS2 path is followed (CLKOS2 at
25.0 MHz). The same log reports every crossing as a "Max delay" line between two clock
domains, not as a failing path, which is what the crossing bounds below are checked
against.

Reset synchronizer
------------------

``svm_reset_sync`` asserts its ``reset`` output at once when any source asserts and
releases it on the third rising edge of its clock after all sources have released
(``STAGES`` = 3, at least 2). The sources are the board ``reset_n`` ball, the lock of the
PLL that makes the clock, and the domain's own reset bit. Each source must come straight
from a flop or a ball, because a glitch on the combined term resets the domain.

Units use ``reset`` as a synchronous reset. Its release is then an ordinary timed path,
and a unit sees reset from its first clock edge after the assertion. To keep the reset
fanout local, each unit can have its own synchronizer fed from the same sources.

============== ========== ============= ==============================================
Domain         Clock      Lock input    Own reset bit
============== ========== ============= ==============================================
memory         clk_mem    PLL A lock    memory domain bit
control        clk_ctrl   PLL A lock    control domain bit (clears itself, because
                                        the register holding it is reset)
pixel 0        clk_pix0   PLL B lock    pixel 0 domain bit
pixel 1        clk_pix1   PLL B lock    pixel 1 domain bit
camera n       cam_pclk n tied high     camera n domain bit
============== ========== ============= ==============================================

A camera synchronizer asserts without its clock, but it releases only once the camera
clock runs, so a camera without a link stays in reset. The register addresses of the
reset bits belong to the register map.

Reset of one domain
-------------------

A reset of one domain alone has the following effect. No port accepts a transfer while
the logic behind it is in reset, and an access in the first cycle after a reset ends is
served as in normal operation. The unit specifications refine this table.

============ =========================================================================
Domain       Effect of its reset alone
============ =========================================================================
clk_mem      SDRAM controllers, arbiter, frame rotation, geometry, caches and link
             monitors return to their reset state. Every buffer becomes free, so no
             camera frame is shown until a new complete frame has been written. The
             line FIFO write sides accept nothing, and the rasters keep their timing
             and send substitute pixels, which are not counted. The active register
             set is kept. A pending commit stays pending with busy set until clk_mem
             leaves reset.
clk_ctrl     The SPI slave, shadow registers and two-wire masters return to reset.
             SPI transfers are ignored while it lasts, and so is the rest of a frame
             that it cuts.
             A commit copy in progress is abandoned and the active set is left
             untouched. CAM_CONFIG and LINK_CONTROL.pdb keep their values, so
             capture and the links run on, and the other domains run on with their
             active settings.
clk_pix0     Raster 0 stops and video port 0 drives blanking (DE low, syncs
             inactive) while vid0_clk keeps running. Line FIFO 0 is emptied and its
             write side accepts nothing. The frame boundary is taken from raster 1.
             After the reset raster 0 rejoins under the rule below.
clk_pix1     The same for raster 1 and video port 1.
cam n        Capture n stops and its frame in progress becomes invalid and is
             counted. Camera n is shown as dropped until a complete frame that
             started at a VSYNC seen with the link up has been written. The other
             cameras and both views continue.
============ =========================================================================

Raster start rule:

* Raster 0 (1080p) starts by itself whenever raster 1 is not running, including while
  raster 1 waits to join.
* Raster 1 (720p) starts by itself only while raster 0 is in reset.
* Otherwise a raster that leaves reset stays blank until the other raster's next frame
  start and joins it.

The rule avoids a deadlock when both pixel domains are reset in overlapping windows,
where each raster would otherwise wait for the other. Both rasters last exactly
2,250,000 clk_pix0 cycles and share a VCO, so once joined they stay frame aligned.

Clock crossings
---------------

Every crossing uses one of four structures: a two-flop synchronizer on a level or a
toggle, a Gray-coded count, a dual-clock EBR whose control crosses as toggles, or a
bus held stable while a toggle crosses. No crossing relies on a timing exception. For
the Gray counts and held buses, the routed "Max delay" between the two domains must stay
under one period of the destination clock, so that a sample is off by at most one count
or sees a stable bus.

==================== ======================= ===================================== ==============================================
Crossing             From / to               Synchronizer                          Bound
==================== ======================= ===================================== ==============================================
stripe data          cam_pclk n / clk_mem    dual-clock stripe RAM (10 EBR)        data written one stripe before it is read
stripe complete      cam_pclk n / clk_mem    toggle per stripe, two flops, never   seen in 2 to 3 cycles, deadline one stripe
                                             cleared                               period (at least 142 us)
stripe release       clk_mem / cam_pclk n    toggle per stripe, two flops, set     seen in 2 to 3 cycles, the third stripe
                                             equal to stripe complete as ack       would overwrite the first
                                             rises
frame events         cam_pclk n / clk_mem    toggles for frame start, line start   2 to 3 cycles, line starts compared with
                                             and overflow, two flops, never        each other within the guard
                                             cleared, times taken in clk_mem
capture run state    cam_pclk n / clk_mem    alive and ack, two flops each,        low phase of 16 camera cycles, longer than
                     and back                four-phase handshake                  a stale ack takes to arrive (74 ns)
capture held bus     cam_pclk n / clk_mem    descriptors, frame tag, enable and    routed delay under 8 ns
                                             untimed flag held while a toggle
                                             crosses
clock activity       cam_pclk n / clk_mem    divided toggle, two flops             activity window counted in clk_mem cycles
lock inputs          ball / clk_mem          two flops (camera and serializer      microseconds, set by the link monitor
                                             lock)
register commit      clk_ctrl / clk_mem      request toggle, two flops, shadow     shadow frozen until acknowledge, routed
                                             bus held frozen                       delay under 8 ns
commit acknowledge   clk_mem / clk_ctrl      toggle, two flops                     2 to 3 cycles
status counters      clk_mem / clk_ctrl      snapshot bus held while a toggle      routed delay under 20 ns
                                             crosses
line FIFO pixels     clk_mem / clk_pix n     dual-clock EBR, Gray pointers in      routed pointer skew under one destination
                                             both directions, two flops            period
raster position      clk_pix n / clk_mem     Gray-coded count, two flops           routed skew under 8 ns, off by at most one
frame boundary       clk_pix n / clk_mem     toggle, two flops                     2 to 3 cycles inside the vertical blanking
                                                                                   lead
raster join          clk_pix0 / clk_pix1     frame start toggle, two flops         fixed latency, absorbed in the start offset
                     and back
reset bits           clk_ctrl / every        asynchronous assertion, synchronous   none needed, see reset synchronizer
                     domain                  release in svm_reset_sync
lock and reset_n     PLL or ball / every     svm_reset_sync                        none needed
                     domain
SPI inputs           ball / clk_ctrl         two flops on sck, cs_n and mosi,      sck at most 10 MHz
                                             oversampled
two-wire inputs      ball / clk_ctrl         two flops on scl and sda              bus rate far below clk_ctrl
==================== ======================= ===================================== ==============================================

The synchronizer for each crossing is built by the
unit that owns its destination, and the list is complete only when the top level is.

Verification status
-------------------

================================= ==================================================
Run                               Result
================================= ==================================================
Verilator lint of svm_clocks      ``--lint-only -Wall`` with the stubs, clean
Verilator lint of svm_reset_sync  clean with STAGES 3 and 2, STAGES 1 stops with
                                  its elaboration error
Verilator lint of each stub       clean
Yosys synth_ecp5 of svm_clocks    2 EHXPLLL, parameters and attributes kept
Yosys synth_ecp5 of reset sync    3 TRELLIS_FF, 1 LUT4
nextpnr smoke run                 grade 8 and grade 7, PLL outputs derived as above,
                                  every clock passes, the bitstream packs
================================= ==================================================

The reset of each domain alone runs in the top-level runner, with every port behind
the domain checked while it is in reset and an access in the first cycle after it where
the top level can place one, and the remaining first-cycle cases run in the unit tests
(verification chapter, section "Resets of one domain"). The raster start rule runs in the
output unit test and the top-level runner. The crossings have no testbench of their own,
and the EHXPLLL cells and ``svm_clocks`` are not simulated. The EHXPLLL stub in ``tb/stubs/ecp5_stubs.sv`` drives no
clocks, so testbenches drive the domain clocks and the lock signals directly. The stub
IDDRX1F presents the rising-edge sample on Q0 and the following falling-edge sample on
Q1 at the next rising edge, and the stub ODDRX1F sends D0 in the high phase and D1 in
the low phase of the cycle after sampling. Both are behavioural guesses at the cell
timing and have not been compared with a vendor model.
