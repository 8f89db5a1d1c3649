I/O timing budget
=================

nextpnr times the paths between flops inside the device and checks no input or output
delay, so every external interface of the controller is closed here on paper. Each
interface has one table of signed terms whose sum is the margin, at speed grade 8 and at
speed grade 7. ``scripts/io_budget.py`` holds every figure and computes the tables below.
A figure is either read from the Trellis timing database, taken from another chapter, or
marked assumed. No figure in this chapter was measured.

Method
------

Times are in nanoseconds and run from the clock edge that launches the transfer. A
positive margin means the check is met. Every Trellis figure enters at its worse corner
for the check in hand (the minimum on one path and the maximum on the other), which is
pessimistic because both paths are on one die.

The SDRAM and video ports launch and capture in I/O cells, and the forwarded clocks come
from ODDRX1F cells on the same clock. The insertion delay of clk_mem, clk_pix0 and
clk_pix1 is therefore common to both ends of every check and cancels. What remains is the
skew between the I/O cells of one bank, taken as 0.5 ns from the memory chapter, and the
duty cycle error and jitter of the PLL output, assumed 0.2 ns. The camera ports are the
exception, because their clock reaches the IDDRX1F cells through the primary clock network
while the data come straight from the ball.

Device figures
--------------

The script reads ``ECP5/timing/speed_8/cells.json`` and ``speed_7/cells.json`` of the
Trellis database (``TRELLIS_DB``, ``/usr/local/share/trellis/database`` or
``/usr/share/trellis/database``) on every run and fails when a figure cannot be found.
Each figure is the minimum and maximum over the rising and falling entries.

==================================  ===============  ===============
Trellis figure (ns)                 Grade 8          Grade 7
==================================  ===============  ===============
OREG, CLK to IOLDO                  1.018            1.109
TSREG, CLK to IOLTO                 0.763            0.898
ODDRX1F, CLK to IOLDO               0.739 to 0.743   0.861 to 0.865
IREG, DI setup and hold             0.317, 0.258     0.378, 0.285
IDDRX1F, DI setup and hold          0.305, 0.197     0.353, 0.215
LVCMOS33, PADDO to PAD              1.819 to 2.193   1.903 to 2.433
LVCMOS33, PADDT to PAD              2.113 to 2.542   2.158 to 2.783
LVCMOS33, PAD to PADDI              0.921 to 0.970   0.956 to 1.055
LVCMOS18, PAD to PADDI              1.145 to 1.237   1.228 to 1.352
slice flop, CLK to Q                0.329 to 0.395   0.379 to 0.460
slice flop, M setup and hold        0.000, 0.231     0.000, 0.268
==================================  ===============  ===============

The database gives no delay for the global clock network, no load for the output buffer
figures and no difference between FAST and SLOW slew. The ODDRX1F delay is given for the
rising clock edge only and is taken to hold for the falling edge as well, and the IDDRX1F
setup and hold are given against the rising edge and taken to hold for the falling edge.

Assumed figures
---------------

=====================================================  ==============  =========================
Figure                                                 Value           Source
=====================================================  ==============  =========================
PLL output duty cycle error and jitter                 0.2 ns          assumed
skew between I/O cells of one bank                     0.5 ns          memory chapter, assumed
PCLK period                                            13.8875 ns      72 MHz plus 100 ppm
PCLK high time                                         45 % to 55 %    assumed
PCLK edge jitter                                       0.2 ns          assumed
deserializer outputs change after its launch edge      −0.5 to 1.5 ns  assumed
PCLK to data trace mismatch                            0.2 ns          assumed
PCLKT ball to IDDRX1F clock through the network        1.5 to 3.5 ns   assumed
SDRAM board flight, each way                           0.4 ns          memory chapter, assumed
SDRAM tIS, tIH                                         1.5, 0.8 ns     memory chapter, assumed
SDRAM tAC, tOH at CAS latency 3                        5.4, 2.7 ns     memory chapter, assumed
SDRAM tHZ, tLZ                                         5.4, 1.0 ns     assumed
video clock to data trace mismatch                     0.2 ns          assumed
head unit setup and hold on the rising vid_clk edge    2.0, 1.0 ns     assumed
SCK high time                                          45 % to 55 %    assumed
SPI board flight, each way                             0.5 ns          assumed
route between a ball and a fabric flop                 0.5 to 2.0 ns   assumed
SCK to MOSI or CS_N skew at the synchronizers          1.0 ns          assumed
SLOW slew and load on MISO                             2.0 ns          assumed
master SCK edge to MOSI or CS_N                        0 to 5.0 ns     assumed
master MISO setup and hold                             10.0, 2.0 ns    assumed
master CS_N lead and lag                               half a period   assumed
two-wire fall time                                     100 ns          assumed
shortest LOCK low pulse                                1 us            assumed
=====================================================  ==============  =========================

The two-wire limits (tLOW 4.7 us, tHIGH 4.0 us, tSU;DAT 250 ns, tHD;DAT 0, tHD;STA
4.0 us, tSU;STA 4.7 us, tSU;STO 4.0 us, tBUF 4.7 us, tVD;DAT 3.45 us and a rise time of
1000 ns) are the standard-mode figures of the I2C-bus specification as quoted in slave
data sheets. The specification itself was not read.

Camera ports
------------

Each deserializer launches D[7:0], HSYNC and VSYNC on one PCLK edge of its own choice.
The device top samples every input on both edges with IDDRX1F, and CAM_CONFIG.falling_edge
selects the Q1 (falling edge) or Q0 (rising edge) output. The edge opposite the launch edge
must be selected. PCLK reaches the IDDRX1F cells through the primary clock network while the
data come straight from their balls, so the sampling point lies late by the network delay.
Selecting the opposite edge moves the sampling point half a period away from the data
change and centres the eye. Sampling on the launch edge itself fails hold by about 4.5 ns,
shown below as the row not used.

The two usable pairings give the same margins because the duty cycle range is symmetric.
Setup has far more margin than hold, so the eye tolerates a clock network delay of up to the
figure in the summary and no lower bound applies. The 100 ppm drift shortens the period by
1.4 ps and is included.

.. list-table::
   :header-rows: 1
   :widths: 34 42 12 12

   * - Check
     - Term
     - Grade 8 (ns)
     - Grade 7 (ns)
   * - launch rising, sample falling, setup
     - falling edge, shortest high time
     - +6.249
     - +6.249
   * -
     - PCLK jitter
     - −0.200
     - −0.200
   * -
     - LVCMOS18 input, clock min (Trellis)
     - +1.145
     - +1.228
   * -
     - clock network, min
     - +1.500
     - +1.500
   * -
     - LVCMOS18 input, data max (Trellis)
     - −1.237
     - −1.352
   * -
     - deserializer change, latest
     - −1.500
     - −1.500
   * -
     - board skew
     - −0.200
     - −0.200
   * -
     - IDDRX1F setup (Trellis)
     - −0.305
     - −0.353
   * -
     - **margin**
     - **+5.452**
     - **+5.372**
   * - launch rising, sample falling, hold
     - next launch
     - +13.888
     - +13.888
   * -
     - deserializer change, earliest
     - −0.500
     - −0.500
   * -
     - falling edge, longest high time
     - −7.638
     - −7.638
   * -
     - PCLK jitter
     - −0.200
     - −0.200
   * -
     - LVCMOS18 input, clock max (Trellis)
     - −1.237
     - −1.352
   * -
     - clock network, max
     - −3.500
     - −3.500
   * -
     - LVCMOS18 input, data min (Trellis)
     - +1.145
     - +1.228
   * -
     - board skew
     - −0.200
     - −0.200
   * -
     - IDDRX1F hold (Trellis)
     - −0.197
     - −0.215
   * -
     - **margin**
     - **+1.560**
     - **+1.510**
   * - launch falling, sample rising, setup
     - rising edge, shortest low time
     - +6.249
     - +6.249
   * -
     - PCLK jitter
     - −0.200
     - −0.200
   * -
     - LVCMOS18 input, clock min (Trellis)
     - +1.145
     - +1.228
   * -
     - clock network, min
     - +1.500
     - +1.500
   * -
     - LVCMOS18 input, data max (Trellis)
     - −1.237
     - −1.352
   * -
     - deserializer change, latest
     - −1.500
     - −1.500
   * -
     - board skew
     - −0.200
     - −0.200
   * -
     - IDDRX1F setup (Trellis)
     - −0.305
     - −0.353
   * -
     - **margin**
     - **+5.452**
     - **+5.372**
   * - launch falling, sample rising, hold
     - next launch, shortest high time
     - +6.249
     - +6.249
   * -
     - deserializer change, earliest
     - −0.500
     - −0.500
   * -
     - PCLK jitter
     - −0.200
     - −0.200
   * -
     - LVCMOS18 input, clock max (Trellis)
     - −1.237
     - −1.352
   * -
     - clock network, max
     - −3.500
     - −3.500
   * -
     - LVCMOS18 input, data min (Trellis)
     - +1.145
     - +1.228
   * -
     - board skew
     - −0.200
     - −0.200
   * -
     - IDDRX1F hold (Trellis)
     - −0.197
     - −0.215
   * -
     - **margin**
     - **+1.560**
     - **+1.510**
   * - launch rising, sample rising, hold (not used)
     - deserializer change, earliest
     - −0.500
     - −0.500
   * -
     - LVCMOS18 input, clock max (Trellis)
     - −1.237
     - −1.352
   * -
     - clock network, max
     - −3.500
     - −3.500
   * -
     - LVCMOS18 input, data min (Trellis)
     - +1.145
     - +1.228
   * -
     - board skew
     - −0.200
     - −0.200
   * -
     - IDDRX1F hold (Trellis)
     - −0.197
     - −0.215
   * -
     - **margin**
     - **−4.489**
     - **−4.539**

SDRAM channels
--------------

The device top registers every SDRAM output in the I/O cell (``svm_output_register`` with
``syn_useioff``, one tristate register per DQ bit driving the buffer directly) and takes DQ into an I/O cell
register (``svm_input_register``). The SDRAM clock is forwarded by an ODDRX1F with D0 = 0
and D1 = 1, so it rises at the falling edge of clk_mem and the SDRAM samples a command half
a cycle after its launch. There is no input delay cell on DQ.

The read window is counted from the edge that launches the READ from the I/O cell. The
SDRAM samples it at its next clock edge, drives word 0 tAC after the second edge that
follows and holds it tOH after the third. The only clk_mem edge that falls inside the
window, after the input buffer and the IREG setup and hold, is the fourth after the launch
at 32 ns. The script searches every edge and fails when there is none or when the edge it
finds does not match the device top. The controller counts its ``READ_LATENCY`` from its own
command register to the register behind the capture flop. Both I/O registers add one cycle,
so the controller sees 1 + 4 + 1 = 6 cycles, which is the 4 + 2 that the device top passes as
``SDRAM_READ_LATENCY``.

The turnaround rows check that neither side drives DQ while the other does. A WRITE leaves
``8 + READ_LATENCY`` cycles after the second READ of a block, and a READ can follow the last
write word one cycle later at the earliest, with the output enable released in the same
cycle.

.. list-table::
   :header-rows: 1
   :widths: 34 42 12 12

   * - Check
     - Term
     - Grade 8 (ns)
     - Grade 7 (ns)
   * - command and write data setup
     - SDRAM clock, falling edge of clk_mem
     - +4.000
     - +4.000
   * -
     - ODDRX1F clock to out, min (Trellis)
     - +0.739
     - +0.861
   * -
     - LVCMOS33 output, clock min (Trellis)
     - +1.819
     - +1.903
   * -
     - OREG clock to out (Trellis)
     - −1.018
     - −1.109
   * -
     - LVCMOS33 output, max (Trellis)
     - −2.193
     - −2.433
   * -
     - I/O clock skew
     - −0.500
     - −0.500
   * -
     - clk_mem duty and jitter
     - −0.200
     - −0.200
   * -
     - tIS
     - −1.500
     - −1.500
   * -
     - **margin**
     - **+1.147**
     - **+1.022**
   * - command and write data hold
     - next launch
     - +8.000
     - +8.000
   * -
     - OREG clock to out (Trellis)
     - +1.018
     - +1.109
   * -
     - LVCMOS33 output, min (Trellis)
     - +1.819
     - +1.903
   * -
     - SDRAM clock, falling edge of clk_mem
     - −4.000
     - −4.000
   * -
     - ODDRX1F clock to out, max (Trellis)
     - −0.743
     - −0.865
   * -
     - LVCMOS33 output, clock max (Trellis)
     - −2.193
     - −2.433
   * -
     - I/O clock skew
     - −0.500
     - −0.500
   * -
     - clk_mem duty and jitter
     - −0.200
     - −0.200
   * -
     - tIH
     - −0.800
     - −0.800
   * -
     - **margin**
     - **+2.401**
     - **+2.214**
   * - read capture setup, edge 4
     - capture edge
     - +32.000
     - +32.000
   * -
     - SDRAM clock, falling edge of clk_mem
     - −4.000
     - −4.000
   * -
     - ODDRX1F clock to out, max (Trellis)
     - −0.743
     - −0.865
   * -
     - LVCMOS33 output, clock max (Trellis)
     - −2.193
     - −2.433
   * -
     - board flight, clock
     - −0.400
     - −0.400
   * -
     - 2 cycles to the word
     - −16.000
     - −16.000
   * -
     - tAC
     - −5.400
     - −5.400
   * -
     - board flight, data
     - −0.400
     - −0.400
   * -
     - LVCMOS33 input, max (Trellis)
     - −0.970
     - −1.055
   * -
     - IREG setup (Trellis)
     - −0.317
     - −0.378
   * -
     - I/O clock skew
     - −0.500
     - −0.500
   * -
     - clk_mem duty and jitter
     - −0.200
     - −0.200
   * -
     - **margin**
     - **+0.877**
     - **+0.369**
   * - read capture hold, edge 4
     - SDRAM clock, falling edge of clk_mem
     - +4.000
     - +4.000
   * -
     - ODDRX1F clock to out, min (Trellis)
     - +0.739
     - +0.861
   * -
     - LVCMOS33 output, clock min (Trellis)
     - +1.819
     - +1.903
   * -
     - board flight, clock
     - +0.400
     - +0.400
   * -
     - 3 cycles to the next word
     - +24.000
     - +24.000
   * -
     - tOH
     - +2.700
     - +2.700
   * -
     - board flight, data
     - +0.400
     - +0.400
   * -
     - LVCMOS33 input, min (Trellis)
     - +0.921
     - +0.956
   * -
     - capture edge
     - −32.000
     - −32.000
   * -
     - IREG hold (Trellis)
     - −0.258
     - −0.285
   * -
     - I/O clock skew
     - −0.500
     - −0.500
   * -
     - clk_mem duty and jitter
     - −0.200
     - −0.200
   * -
     - **margin**
     - **+2.021**
     - **+2.235**
   * - read to write turnaround
     - WRITE 14 cycles after the second READ
     - +112.000
     - +112.000
   * -
     - TSREG clock to out (Trellis)
     - +0.763
     - +0.898
   * -
     - LVCMOS33 enable, min (Trellis)
     - +2.113
     - +2.158
   * -
     - SDRAM clock, falling edge of clk_mem
     - −4.000
     - −4.000
   * -
     - ODDRX1F clock to out, max (Trellis)
     - −0.743
     - −0.865
   * -
     - LVCMOS33 output, clock max (Trellis)
     - −2.193
     - −2.433
   * -
     - board flight, clock
     - −0.400
     - −0.400
   * -
     - 10 cycles to the last word
     - −80.000
     - −80.000
   * -
     - tHZ
     - −5.400
     - −5.400
   * -
     - board flight, data
     - −0.400
     - −0.400
   * -
     - **margin**
     - **+21.740**
     - **+21.558**
   * - write to read turnaround
     - READ one cycle after the last word
     - +8.000
     - +8.000
   * -
     - SDRAM clock, falling edge of clk_mem
     - +4.000
     - +4.000
   * -
     - ODDRX1F clock to out, min (Trellis)
     - +0.739
     - +0.861
   * -
     - LVCMOS33 output, clock min (Trellis)
     - +1.819
     - +1.903
   * -
     - 2 cycles to the first word
     - +16.000
     - +16.000
   * -
     - tLZ
     - +1.000
     - +1.000
   * -
     - board flight, data
     - +0.400
     - +0.400
   * -
     - enable released one cycle after the last word
     - −8.000
     - −8.000
   * -
     - TSREG clock to out (Trellis)
     - −0.763
     - −0.898
   * -
     - LVCMOS33 enable, max (Trellis)
     - −2.542
     - −2.783
   * -
     - **margin**
     - **+20.653**
     - **+20.483**

This budget replaces the one in the memory chapter, whose assumed clock-to-out of 2.5 to
4.0 ns is replaced here by the Trellis figures (2.837 to 3.211 ns at grade 8, 3.012 to
3.542 ns at grade 7 for OREG and LVCMOS33 together). The memory chapter gives 2.0 ns of
command setup and 1.3 ns of read setup. The figures here are lower because the ODDRX1F is
faster than the OREG, so the forwarded clock leads the commands, and because the PLL term is
added. The memory chapter also asks for DELAYG cells on DQ to match the clock insertion
delay. They are not needed, because the forwarded clock and the capture register share the
clk_mem network, and the device top has none. The read setup at grade 7 (0.369 ns) is the
smallest margin of the SDRAM channels. If the SDRAM part or the board is slower, the
fallback is a PLL A phase of clk_mem for the capture register, as the clock and reset plan
allows.

Video ports
-----------

Each video port sends D[15:0], HSYNC, VSYNC and DE from I/O cell registers in its pixel
clock (clk_pix0 for the 1080p port, clk_pix1 for the 720p port). vid0_clk and vid1_clk are
forwarded inverted by ODDRX1F, so the head unit, which is assumed to sample on the rising
vid_clk edge, sees every change half a period before its sampling edge. If the head unit
samples on the falling edge instead, both ports fail, and the ODDRX1F inputs must be
swapped.

Port 0 (1080p, 14.815 ns):

.. list-table::
   :header-rows: 1
   :widths: 34 42 12 12

   * - Check
     - Term
     - Grade 8 (ns)
     - Grade 7 (ns)
   * - setup
     - half period
     - +7.407
     - +7.407
   * -
     - PLL duty and jitter
     - −0.200
     - −0.200
   * -
     - ODDRX1F clock to out, min (Trellis)
     - +0.739
     - +0.861
   * -
     - LVCMOS33 output, clock min (Trellis)
     - +1.819
     - +1.903
   * -
     - OREG clock to out (Trellis)
     - −1.018
     - −1.109
   * -
     - LVCMOS33 output, data max (Trellis)
     - −2.193
     - −2.433
   * -
     - I/O clock skew
     - −0.500
     - −0.500
   * -
     - board skew
     - −0.200
     - −0.200
   * -
     - receiver setup
     - −2.000
     - −2.000
   * -
     - **margin**
     - **+3.854**
     - **+3.729**
   * - hold
     - half period
     - +7.407
     - +7.407
   * -
     - PLL duty and jitter
     - −0.200
     - −0.200
   * -
     - OREG clock to out (Trellis)
     - +1.018
     - +1.109
   * -
     - LVCMOS33 output, data min (Trellis)
     - +1.819
     - +1.903
   * -
     - ODDRX1F clock to out, max (Trellis)
     - −0.743
     - −0.865
   * -
     - LVCMOS33 output, clock max (Trellis)
     - −2.193
     - −2.433
   * -
     - I/O clock skew
     - −0.500
     - −0.500
   * -
     - board skew
     - −0.200
     - −0.200
   * -
     - receiver hold
     - −1.000
     - −1.000
   * -
     - **margin**
     - **+5.408**
     - **+5.221**

Port 1 (720p, 29.630 ns):

.. list-table::
   :header-rows: 1
   :widths: 34 42 12 12

   * - Check
     - Term
     - Grade 8 (ns)
     - Grade 7 (ns)
   * - setup
     - half period
     - +14.815
     - +14.815
   * -
     - PLL duty and jitter
     - −0.200
     - −0.200
   * -
     - ODDRX1F clock to out, min (Trellis)
     - +0.739
     - +0.861
   * -
     - LVCMOS33 output, clock min (Trellis)
     - +1.819
     - +1.903
   * -
     - OREG clock to out (Trellis)
     - −1.018
     - −1.109
   * -
     - LVCMOS33 output, data max (Trellis)
     - −2.193
     - −2.433
   * -
     - I/O clock skew
     - −0.500
     - −0.500
   * -
     - board skew
     - −0.200
     - −0.200
   * -
     - receiver setup
     - −2.000
     - −2.000
   * -
     - **margin**
     - **+11.262**
     - **+11.137**
   * - hold
     - half period
     - +14.815
     - +14.815
   * -
     - PLL duty and jitter
     - −0.200
     - −0.200
   * -
     - OREG clock to out (Trellis)
     - +1.018
     - +1.109
   * -
     - LVCMOS33 output, data min (Trellis)
     - +1.819
     - +1.903
   * -
     - ODDRX1F clock to out, max (Trellis)
     - −0.743
     - −0.865
   * -
     - LVCMOS33 output, clock max (Trellis)
     - −2.193
     - −2.433
   * -
     - I/O clock skew
     - −0.500
     - −0.500
   * -
     - board skew
     - −0.200
     - −0.200
   * -
     - receiver hold
     - −1.000
     - −1.000
   * -
     - **margin**
     - **+12.816**
     - **+12.629**

SPI bus
-------

SCK, CS_N and MOSI are not I/O registers. Each passes a two-flop synchronizer in clk_ctrl
(20 ns), and the slave acts on a rising SCK edge in the cycle after the synchronizer shows
it. MOSI is sampled by the same clk_ctrl edge that first sees SCK high, so it must be stable
from the rising SCK edge for one clk_ctrl cycle plus the skew. Every SCK phase must last
longer than one clk_ctrl cycle to be seen at all. These rows set the limit for frames that
only write.

MISO moves to its next bit in the clk_ctrl cycle after the synchronized rising edge, 40 to
60 ns after the master's sampling edge plus the pad and route delays. The master samples it
at the next rising edge, so a read needs a full SCK period for three clk_ctrl cycles, the
round trip through the pads and the master's setup. MISO hold is met by the two clk_ctrl
cycles that precede any change. Rows are computed at the 10 MHz that the interface chapter
states.

.. list-table::
   :header-rows: 1
   :widths: 34 42 12 12

   * - Check
     - Term
     - Grade 8 (ns)
     - Grade 7 (ns)
   * - SCK high phase sampled
     - shortest high time
     - +45.000
     - +45.000
   * -
     - sampling uncertainty, one clk_ctrl cycle
     - −20.000
     - −20.000
   * -
     - input skew
     - −1.000
     - −1.000
   * -
     - flop setup and hold (Trellis)
     - −0.231
     - −0.268
   * -
     - **margin**
     - **+23.769**
     - **+23.732**
   * - SCK low phase sampled
     - shortest low time
     - +45.000
     - +45.000
   * -
     - sampling uncertainty, one clk_ctrl cycle
     - −20.000
     - −20.000
   * -
     - input skew
     - −1.000
     - −1.000
   * -
     - flop setup and hold (Trellis)
     - −0.231
     - −0.268
   * -
     - **margin**
     - **+23.769**
     - **+23.732**
   * - MOSI setup
     - shortest low time
     - +45.000
     - +45.000
   * -
     - master output, latest
     - −5.000
     - −5.000
   * -
     - input skew
     - −1.000
     - −1.000
   * -
     - flop setup (Trellis)
     - −0.000
     - −0.000
   * -
     - **margin**
     - **+39.000**
     - **+39.000**
   * - MOSI hold
     - shortest high time
     - +45.000
     - +45.000
   * -
     - master output, earliest
     - +0.000
     - +0.000
   * -
     - sampling uncertainty, one clk_ctrl cycle
     - −20.000
     - −20.000
   * -
     - input skew
     - −1.000
     - −1.000
   * -
     - flop hold (Trellis)
     - −0.231
     - −0.268
   * -
     - **margin**
     - **+23.769**
     - **+23.732**
   * - CS_N lead and lag
     - master lead, half a period
     - +50.000
     - +50.000
   * -
     - sampling uncertainty, one clk_ctrl cycle
     - −20.000
     - −20.000
   * -
     - input skew
     - −1.000
     - −1.000
   * -
     - **margin**
     - **+29.000**
     - **+29.000**
   * - MISO setup at the master
     - next sampling edge
     - +100.000
     - +100.000
   * -
     - board flight, SCK
     - −0.500
     - −0.500
   * -
     - LVCMOS33 input, max (Trellis)
     - −0.970
     - −1.055
   * -
     - route to synchronizer
     - −2.000
     - −2.000
   * -
     - synchronizer and edge detect, 3 cycles
     - −60.000
     - −60.000
   * -
     - flop clock to out (Trellis)
     - −0.395
     - −0.460
   * -
     - route to MISO ball
     - −2.000
     - −2.000
   * -
     - LVCMOS33 output, max (Trellis)
     - −2.193
     - −2.433
   * -
     - SLOW slew and load
     - −2.000
     - −2.000
   * -
     - board flight, MISO
     - −0.500
     - −0.500
   * -
     - master setup
     - −10.000
     - −10.000
   * -
     - **margin**
     - **+19.442**
     - **+19.052**
   * - MISO hold at the master
     - LVCMOS33 input, min (Trellis)
     - +0.921
     - +0.956
   * -
     - route to synchronizer
     - +0.500
     - +0.500
   * -
     - synchronizer and edge detect, 2 cycles
     - +40.000
     - +40.000
   * -
     - flop clock to out (Trellis)
     - +0.329
     - +0.379
   * -
     - route to MISO ball
     - +0.500
     - +0.500
   * -
     - LVCMOS33 output, min (Trellis)
     - +1.819
     - +1.903
   * -
     - master hold
     - −2.000
     - −2.000
   * -
     - **margin**
     - **+42.069**
     - **+42.238**
   * - first read word fetched
     - eight turnaround bits
     - +800.000
     - +800.000
   * -
     - synchronizer and edge detect, 3 cycles
     - −60.000
     - −60.000
   * -
     - register fetch
     - −40.000
     - −40.000
   * -
     - load into the shift register
     - −20.000
     - −20.000
   * -
     - **margin**
     - **+680.000**
     - **+680.000**

The limit for reads is 12.41 MHz at grade 8 and 12.35 MHz at grade 7, where writes alone
could run at 21 MHz. At 12.5 MHz MISO misses the master's setup by 0.558 ns at grade 8 and
0.948 ns at grade 7. The fixed part of a read is the 60 ns of the synchronizer and the
output register, so 12.5 MHz (80 ns) would leave 20 ns for both pads, both flights, the
slew and the master's setup, and this is not met with the figures above. SCK is therefore
limited to 10 MHz, and the interface chapter, the control chapter and the clock and reset
plan state that limit. At 10 MHz the MISO setup margin is 19.4 ns, which covers a master
setup of up to 29 ns.

Two-wire buses
--------------

The six masters run at 100 kHz with quarters of ``TWI_QUARTER`` = 125 clk_ctrl cycles
(2.5 us). SCL is low for two quarters and SDA changes at the end of the first. Every phase
that follows a release of SCL starts only once SCL is seen high through the two-flop
synchronizer, so a rise time of any length or a slave that stretches the clock lengthens the
bit and never shortens a high phase. Rows are in microseconds.

.. list-table::
   :header-rows: 1
   :widths: 34 42 12 12

   * - Check
     - Term
     - Grade 8 (us)
     - Grade 7 (us)
   * - SCL low
     - two quarters
     - +5.00
     - +5.00
   * -
     - fall time
     - −0.10
     - −0.10
   * -
     - tLOW
     - −4.70
     - −4.70
   * -
     - **margin**
     - **+0.20**
     - **+0.20**
   * - SCL high
     - two quarters after SCL is seen high
     - +5.00
     - +5.00
   * -
     - synchronizer
     - +0.04
     - +0.04
   * -
     - tHIGH
     - −4.00
     - −4.00
   * -
     - **margin**
     - **+1.04**
     - **+1.04**
   * - data setup
     - one quarter
     - +2.50
     - +2.50
   * -
     - SDA rise time
     - −1.00
     - −1.00
   * -
     - tSU;DAT
     - −0.25
     - −0.25
   * -
     - **margin**
     - **+1.25**
     - **+1.25**
   * - data hold
     - one quarter
     - +2.50
     - +2.50
   * -
     - fall time
     - −0.10
     - −0.10
   * -
     - tHD;DAT
     - −0.00
     - −0.00
   * -
     - **margin**
     - **+2.40**
     - **+2.40**
   * - START hold
     - two quarters
     - +5.00
     - +5.00
   * -
     - fall time
     - −0.10
     - −0.10
   * -
     - tHD;STA
     - −4.00
     - −4.00
   * -
     - **margin**
     - **+0.90**
     - **+0.90**
   * - repeated START setup
     - two quarters after SCL is seen high
     - +5.00
     - +5.00
   * -
     - synchronizer
     - +0.04
     - +0.04
   * -
     - tSU;STA
     - −4.70
     - −4.70
   * -
     - **margin**
     - **+0.34**
     - **+0.34**
   * - STOP setup
     - two quarters after SCL is seen high
     - +5.00
     - +5.00
   * -
     - synchronizer
     - +0.04
     - +0.04
   * -
     - tSU;STO
     - −4.00
     - −4.00
   * -
     - **margin**
     - **+1.04**
     - **+1.04**
   * - bus free
     - three quarters
     - +7.50
     - +7.50
   * -
     - SDA rise time
     - −1.00
     - −1.00
   * -
     - tBUF
     - −4.70
     - −4.70
   * -
     - **margin**
     - **+1.80**
     - **+1.80**
   * - slave data sampled
     - three quarters to the sample
     - +7.50
     - +7.50
   * -
     - fall time
     - −0.10
     - −0.10
   * -
     - tVD;DAT
     - −3.45
     - −3.45
   * -
     - SDA rise time
     - −1.00
     - −1.00
   * -
     - **margin**
     - **+2.95**
     - **+2.95**

SCL low and the repeated START setup have the least margin. SCL low loses the fall time,
which depends on the pull-up and the bus capacitance. With the full standard-mode fall time
of 300 ns the SCL low margin is 0.

Asynchronous pins
-----------------

These pins have no clock relation to the device.

============  =========  ========================================================================
Pin           Direction  Timing
============  =========  ========================================================================
cam0..3_lock  in         two flops in clk_mem (link monitor) and in clk_ctrl (LINK_CONTROL.lock)
ser0..1_lock  in         two flops in clk_ctrl (LINK_CONTROL.lock)
cam0..3_pdb   out        level from a clk_ctrl flop (LINK_CONTROL.pdb), written by the host
ser0..1_pdb   out        as cam0..3_pdb
irq_n         out        level from a clk_ctrl flop, set within about 0.4 us of a cause
reset_n       in         asserts every domain at once, released by ``svm_reset_sync``
============  =========  ========================================================================

A LOCK low pulse is seen for certain only when it outlasts one cycle of the sampling clock.
The link monitor then makes it a link event. PDB and IRQ_N are levels that change at most
once per register write or status cause, so the deserializers and the host see no glitch.
The power-down sequence of a deserializer is the host's concern. RESET_N asserts
asynchronously with no filter, so a glitch on it resets every domain. Its release reaches
each domain through three flops of that domain's clock and needs no budget.

.. list-table::
   :header-rows: 1
   :widths: 34 42 12 12

   * - Check
     - Term
     - Grade 8 (ns)
     - Grade 7 (ns)
   * - LOCK low seen by the link monitor
     - shortest LOCK low pulse
     - +1000.000
     - +1000.000
   * -
     - one clk_mem cycle
     - −8.000
     - −8.000
   * -
     - flop setup and hold (Trellis)
     - −0.231
     - −0.268
   * -
     - **margin**
     - **+991.769**
     - **+991.732**
   * - LOCK low seen in LINK_CONTROL
     - shortest LOCK low pulse
     - +1000.000
     - +1000.000
   * -
     - one clk_ctrl cycle
     - −20.000
     - −20.000
   * -
     - flop setup and hold (Trellis)
     - −0.231
     - −0.268
   * -
     - **margin**
     - **+979.769**
     - **+979.732**

Summary
-------

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Result
     - Grade 8
     - Grade 7
   * - SDRAM read capture edge after the READ launch
     - 4
     - 4
   * - Highest SCK for writes (MHz)
     - 21.20
     - 21.16
   * - Highest SCK for reads (MHz)
     - 12.41
     - 12.35
   * - MISO setup margin at 12.5 MHz (ns)
     - −0.558
     - −0.948
   * - Largest camera clock network delay (ns)
     - 5.060
     - 5.010

Every margin is positive at both grades with the figures above. The smallest are the SDRAM
read setup at grade 7 (0.369 ns), the two-wire SCL low time (0.20 us) and the camera hold
(1.510 ns at grade 7).

Board measurements
------------------

The following would need a board measurement or the data sheet of the chosen part:

* the deserializer's output change window around its launch edge and the PCLK duty cycle,
* the delay from a PCLKT ball to the IDDRX1F clock, which the Trellis database does not
  give, against the tolerated delay in the summary,
* tIS, tIH, tAC, tOH, tHZ and tLZ of the SDRAM part, the SDRAM board flight and the skew
  between the clock and the other pins of a channel,
* the LVCMOS33 output delay at the real load, and the extra delay of SLOW slew on MISO,
* the head unit's sampling edge, setup and hold, and the video trace mismatch,
* the SPI master's MISO setup, its MOSI and CS_N output delay and its SCK duty cycle,
* the two-wire rise and fall times with the fitted pull-ups,
* the shortest LOCK low pulse of the deserializers and serializers,
* the duty cycle error and jitter of the PLL outputs.

Checks
------

``scripts/io_budget.py --check`` exits non-zero when any margin is negative, when the SDRAM
read data have no capture edge or the edge disagrees with the device top's
``SDRAM_READ_LATENCY``, when a forwarded clock is not an inverted ODDRX1F on its clock, when
an I/O register lacks ``syn_useioff`` or sits in another clock, when the camera inputs lack
their IDDRX1F cells, when a table in this chapter differs from what the script computes,
when the interface chapter, the control chapter or the clock and reset plan gives SCK a rate
other than the one the SPI rows are computed at, or gives none, and when the database, the
device top or a figure cannot be read. ``--rst INTERFACE`` prints
one table, and ``--figures`` lists every figure with its source.

``scripts/io_budget.py --selftest`` first runs ``--check`` on the committed files, which
must pass. It then runs ``--check --case FILE`` for each file in ``tests/io_budget/`` and
passes only if the check fails with the expected message.

==============================  ======================================================
Case                            Bad input
==============================  ======================================================
sdram_slow_access               tAC of 6.0 ns, no capture edge at grade 7
sdram_long_input_hold           tIH of 3.5 ns
camera_slow_clock_network       clock network delay of up to 5.5 ns
video_receiver_setup            head unit setup of 6.0 ns
spi_sck_12_5                    SCK stated as 12.5 MHz
control_sck_12_5                the control chapter's crossing table gives SCK 12.5 MHz
twi_slow_rise                   rise time of 2.5 us
lock_glitch                     LOCK low pulse of 10 ns
unknown_figure                  a figure name the script does not know
missing_database                a database folder that does not exist
sdram_clock_not_inverted        SDRAM a clock forwarded without inversion
read_latency_one_register       device top adds one cycle instead of two
output_register_not_in_io       ``syn_useioff`` removed from the output register
video_register_wrong_clock      720p port register clocked by clk_pix0
stale_document                  one margin of this chapter edited
==============================  ======================================================

Cases that change a figure skip the comparison with this chapter, so that only the margin
they aim at can fail. Cases that edit the RTL or this chapter work on a copy in memory.

Results
-------

=================================================  =============================================
Command                                            Result
=================================================  =============================================
``scripts/io_budget.py --check``                   pass, every margin positive at grades 8 and 7
``scripts/io_budget.py --selftest``                16 of 16 as expected, and 16 of 17 (exit 1) with a harmless chapter edit added
=================================================  =============================================

Open points
-----------

* The clock network delay from a PCLKT ball to the IDDRX1F cells is assumed. With it unknown,
  the camera budget shows only that the opposite edge works for any delay up to the figure in
  the summary.
* The SDRAM read setup at grade 7 rests on the assumed I/O cell skew and tAC.
* The budget does not cover the camera syncs separately, since they share the data path.
* No check compares these figures with a timing run, because nextpnr does not time the pads.
