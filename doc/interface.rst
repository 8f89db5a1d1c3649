Interface
=========

The controller is seen from outside through four camera ports, two SDRAM
channels, two video ports with their serializer sideband, and the SPI register
bus. This chapter states what is observed at those ports and in the registers.
Ball assignments and I/O standards are in the pin and bank plan, clocks and
resets in the clock and reset plan, and derived sizes in the sizing chapter.

Ports
-----

Every port has its ball, bank, direction, I/O standard and the clock or rule that times it in the
table below. The serializer sideband is an assumption that fills the specification's pin count.
The timing budget of each interface, with its assumed figures, is in the I/O timing chapter.

.. include:: ports_table.rst

Register bus
------------

The vehicle computer is the SPI master. The slave runs in clk_ctrl (50 MHz) and
samples SCK, CS_N and MOSI through two-flop synchronizers, so SCK must not
exceed 10 MHz. The bus uses mode 0 (data sampled on the rising SCK edge) with
the most significant bit first. Addresses are 16-bit word addresses and data
words are 32 bits.

=========  ==========================================================================
Frame      Bits on MOSI after CS_N falls
=========  ==========================================================================
Write      0x02, address[15:0], data word, further data words
Read       0x03, address[15:0], eight turnaround bits, then MISO carries data words
=========  ==========================================================================

The address increments after every data word while CS_N stays low, so a whole
calibration is loaded in one frame. MISO changes after the rising SCK edge that
sampled the previous bit, with the delay that the control chapter gives, and is
high impedance while CS_N is high. CS_N stays high at least 50 ns between frames. A read of an unmapped address returns 0
and a write to one is ignored. A frame cut short by CS_N rising discards the
partial word.

A clk_ctrl reset (DOMAIN_RESET.ctrl, RESET_N or a loss of PLL lock) ends the
frame in progress. The words of that frame already taken act as usual,
including a write to DOMAIN_RESET itself, and every bit that follows the reset
is ignored until CS_N rises. MISO is high impedance while the reset lasts and
low for the rest of the frame. The next header is taken after CS_N has been high, so a
frame that starts while the reset lasts is ignored as a whole.

Apply rules
-----------

Every register has one of four apply rules, given in the register table.

``now``
   The write acts in clk_ctrl at once. Values used in another domain cross
   through a synchronizer and act within a few cycles of that domain.

``boundary``
   The register is part of the shadow set. It is written in clk_ctrl and
   reads back the shadow value. Writing 1 to COMMIT freezes the shadow and sets
   STATUS.commit_busy. clk_mem then copies the shadow into a staging set and
   swaps the staging set into the active set whole at the next frame boundary.
   The commit completes with STATUS.commit_busy cleared and IRQ_STATUS bit 0
   set. A shadow write while the commit is pending is refused, leaves the
   shadow unchanged and sets STICKY.write_refused.

``camera``
   The value is synchronized into the camera's pixel clock domain and takes
   effect at that camera's next frame start (VSYNC).

``frame``
   A status value that changes only at a frame boundary.

A commit written in the same clk_mem cycle as a frame boundary applies at the
following boundary, because the staging copy must be complete before the swap.
A reset of the clk_ctrl domain alone keeps CAM_CONFIG and LINK_CONTROL.pdb, so capture and the links run on.
A reset of the clk_mem domain alone keeps the active register set, so the views need no new COMMIT.
A reset of clk_ctrl while a commit is pending clears the shadow and the commit
request but leaves the active set untouched. The active set changes only by a
whole swap.

Interrupt
---------

IRQ_N is asserted low while any bit of IRQ_STATUS is set whose enable bit in
IRQ_ENABLE is set. Causes are cleared by writing 1 to them.

Video ports
-----------

Each video port carries 16-bit YCbCr 4:2:2 with its own forwarded clock. Y is on
D[15:8] and the chroma component on D[7:0], Cb on even columns and Cr on odd
columns, column 0 being Cb. HSYNC, VSYNC and DE are active high. Outside the
active area D carries Y 0x10 and C 0x80 with DE low.

==========================  ====================  ====================
Raster                      View 0 (1080p)        View 1 (720p)
==========================  ====================  ====================
Pixel clock                 clk_pix0, 67.5 MHz    clk_pix1, 33.75 MHz
Columns per line            2,000                 1,500
Active columns              0 to 1,919            0 to 1,279
Horizontal front porch      8                     48
Horizontal sync             32                    32
Horizontal back porch       40                    140
Lines per frame             1,125                 750
Vertical front porch        lines 0 to 3          lines 0 to 2
Vertical sync               lines 4 to 8          lines 3 to 7
Vertical back porch         lines 9 to 44         lines 8 to 29
Active lines                45 to 1,124           30 to 749
==========================  ====================  ====================

The short configuration of the simulations (``SHORT = 1``) keeps the pixel
clocks and the sync polarities and uses the rasters below.

==========================  ====================  ====================
Short raster                View 0                View 1
==========================  ====================  ====================
Columns per line            240                   160
Active columns              0 to 191              0 to 127
Horizontal front porch      8                     8
Horizontal sync             16 (200 to 215)       8 (136 to 143)
Horizontal back porch       24                    16
Lines per frame             120                   90
Vertical front porch        lines 0 to 1          lines 0 to 1
Vertical sync               lines 2 to 3          lines 2 to 3
Vertical back porch         lines 4 to 11         lines 4 to 17
Active lines                12 to 119             18 to 89
==========================  ====================  ====================

A raster frame starts at the first line of vertical blanking. Both rasters
last exactly 2,250,000 clk_pix0 cycles and their frame starts coincide, so the
frame boundary is the frame start of whichever raster is running. Output line
y of a view is active line y of its raster.

The rasters start by a fixed rule so that a reset of one pixel domain never
tears or stops the other view. Raster 0 starts by itself whenever raster 1 is
not running, including while raster 1 waits to join. Raster 1 starts by itself
only while raster 0 is in reset. Otherwise a raster leaving reset sends
blanking until the other raster's next frame start and joins it there.

Pixel values
------------

A pixel is computed from one or two cameras, or it is replaced by one of two
fixed values of the view's register set.

===============  ===========================================================================
Kind             Value sent
===============  ===========================================================================
Computed         Bicubic sample of the nearest camera, blended with the second where its
                 weight is above zero
Marked gray      GRAY_COLOR where the nearest camera is dropped or disabled, with the luma
                 halved (shifted right by one) where ((x + y) mod 32) < 4
Substituted      SUBSTITUTE_COLOR where no camera has a weight above zero, where a pixel
                 was skipped because its deadline passed, and where the raster found the
                 pixel missing from the line FIFO
===============  ===========================================================================

Each replacement is counted in the view's counters.

Requests that meet
------------------

Wherever two requests can meet on one address or resource the outcome is fixed, and the unit
chapters give the cycle-level detail.

=========================================  ====================================================================
Requests                                   Outcome
=========================================  ====================================================================
Shadow write while a commit is pending     Refused, the shadow is unchanged and STICKY.write_refused is set.
COMMIT in the cycle of a frame boundary    The set applies at the following boundary.
Two COMMIT writes before a boundary        The second has no effect and sets no STICKY bit.
W1C write in the cycle a cause is raised   The new cause stays set.
clk_ctrl reset during the staging copy     The copy is abandoned and the active set is untouched.
TWI_CONTROL start while that master is     Ignored. The six masters share one engine and are served lowest
busy                                       number first.
Refills of both channels on one cache      Channel a writes first and the channel b word waits at most one
bank                                       cycle in its 16-word buffer. No word is lost.
Two samples missing one block              One request is sent and both samples wait for it.
Tile writer and views on one buffer        Cannot happen. The writer takes only a free buffer and the views
                                           read only buffers locked at a boundary after they were written.
Tile writers and refill ports on one       Urgent writers first, then refill ports below their outstanding
channel                                    limit, then other writers, each group by round robin.
Refresh against a pending request          The block in progress completes, then the refresh is issued before
                                           any further command.
Late pixel against its raster slot         A pixel that reaches the line FIFO after its raster time is
                                           discarded by its position and counted. The raster sends the
                                           substitute value in its place and counts an underrun.
=========================================  ====================================================================

Registers
---------

.. include:: registers_table.rst
