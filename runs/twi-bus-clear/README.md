# Two-wire bus clear after a clk_ctrl reset

## Cause and fix

A clk_ctrl reset (DOMAIN_RESET.ctrl, RESET_N or the lock of PLL A) returned
`svm_twi_master` to idle with SCL and SDA released. A slave that was in an
acknowledge or a read bit of 0 kept SDA low until SCL moved, so the START of
the next transfer made no edge on SDA. The slave then took the device
address, register address and data of that transfer as further bytes of the
cut one. The master now reads SDA once SCL has been high for a quarter
before every START, and while SDA is low it sends STOP conditions, at most
nine, before the START. A bus still held low after the ninth ends the
transfer with `TWI_STATUS.nack` set.

The new scenarios also found that the register file's per-master line
enables are registered after the engine and were still pulling SCL for one
clk_ctrl cycle of the reset. They are now cleared in the same cycle as the
engine.

The top-level device model took only the master's SDA before, so it saw
every START and could not show the fault. It now sees the wired line.

## Tests, before and after

`tb-top-twi-bus-clear`, short configuration, one run each. The unmended
column is the same testbench on the RTL of main before the fix (e932fce).

| Scenario | Unmended | Mended |
|---|---|---|
| `twi_reset_device_ack`, DOMAIN_RESET.ctrl in the acknowledge of 0x74 | fail, registers 0x74 and 0x75 written with 0x7a and 0x33, 0x7a kept | pass, 255 registers kept, 0x7a holds 0x33 |
| `twi_reset_register_ack`, RESET_N 200 ns in the acknowledge of 0x29 | fail, 0x29 to 0x2b written with 0x74, 0x7a and 0x33, 0x7a kept | pass, 255 kept, 0x7a holds 0x33 |
| `twi_reset_read_bit`, PLL A lock lost 400 ns in read bit 1 of 0x96 | fail, nack set on the second write, 0x7a kept | pass, 255 kept, 0x7a holds 0x33 |

    miss: top twi_reset_device_ack: two-wire master 1: device 3a register 74 holds 7a, expected 7e
    miss: top twi_reset_register_ack: two-wire master 5: device 3a register 29 holds 74, expected ff or the cut write's c6
    miss: top twi_reset_read_bit: two-wire master 2: TWI_STATUS.nack set after the write that followed the reset (TWI_STATUS 200)
    miss: top twi_reset_register_ack: 1088.300 us: MISO enable 0, SCL pulls 20, SDA pulls 0 while clk_ctrl is in reset

The last line came on the mended master before the line enables were
cleared in reset, in the RESET_N and lock scenarios. With one frame, the lock
scenario also ended before the first frame start after the reset and failed
its frame start checks. It runs three frames.

## Timing and area

Register file alone, nextpnr-ecp5 0.11.1 `--out-of-context`
(`runs/ooc-control-output/run.sh`), on the netlist with the bus clear and
before the line enable change.

| Grade | Seed | clk_ctrl, MHz (67 needed) | clk_mem, MHz (167 needed) |
|---|---|---|---|
| 8 | 1 | 104.20 | 173.43 |
| 8 | 2 | 103.89 | 169.64 |
| 8 | 3 | 103.98 | 163.80 |
| 8 | 4 | 96.02 | 174.09 |
| 7 | 1 | 89.08 | 158.76 |
| 7 | 2 | 88.62 | 133.73 |

The clk_mem miss of seed 3 lies in the commit apply check
(`apply.request_sync` to `apply.applied`), which this change does not touch.
Yosys `stat` of the unit: 1,683 LUT4, 169 CCU2C and 6,549 flip-flops, against
1,672, 172 and 6,545 before. `placement-registers-seed1.png` is seed 1 at
grade 8. The whole device was not synthesized again for this record.

## Not run

A reset in a byte that the slave receives, a slave that stretches the clock
through the reset, a slave that holds SDA through all nine STOP conditions,
and a read as the second transfer.
