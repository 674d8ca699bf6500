# Configuration flash at the top level

Until now the top-level testbench tied `flash_miso` low and had no flash, so `FLASH_CONTROL` and
`FLASH_DATA` were reached only in the flash unit testbench. The bench now places
`tb/models/spi_flash_model.sv` on the board. Its clock is the `MCLK` pin of the USRMCLK cell in the
register file's flash unit, taken as low while the pin is released, and the clock, MOSI, chip select
and MISO pass through the board delays of the flash timing budget, drawn at random. The
`flash_access` scenario loads 256 seeded bytes at 0x123400 into the model and composes every flash
command from its bytes, as the interface document gives them.

| step | accesses | checked |
|---|---|---|
| identification | `FLASH_CONTROL` 0x301, `FLASH_DATA` 0x9F00_0000 | busy, select and length read back at once (0x8000_0301), busy clears, `FLASH_DATA` 0xFFEF_4018 |
| page read | 0x0300_0000 + address, then 64 words, each read 3 µs after its write | every word equals the model's bytes, first byte in bits 31 to 24 |
| write enable, status | 0x06, then 0x0500 | status 0x02 under mask 0x03 |
| cut program | page program at the address, a data word, PLL A unlocked for 4 µs once the flash clock has risen 12 times | see below |
| after the release | `FLASH_DATA` and `FLASH_CONTROL` read at once, then the image programmed again | both 0 |
| flash again | identification, status, first page word, model counters | 0xFFEF_4018, busy clear, the old bytes, 0 programs and 1 aborted command |

The checks at the cut are made by the bench. The proc reset must fall inside a byte of the transfer,
`flash_cs_n` must be high and the flash clock not high 1 ns into the flash unit's reset, both flash
registers must be zero in it, and the flash clock must not rise from the proc reset to its release.
The flash model must report no timing or protocol error over the whole run, and the checker's own
checks of packets and resets apply as in every scenario.

## Results

Run with the RTL of 8d3203c and the testbench of the commit that adds this record, Verilator 5.046, as
part of `make -C tb/top JOBS=3` (14 passed, 0 failed).

```
1826621489 pass proc reset inside a flash byte, after 12 clock edges
1826621489 pass flash_cs_n 1 and flash clock 0 1 ns into the flash unit's reset, 4008 ns after the proc reset
1826621489 pass FLASH_CONTROL 00000000 and FLASH_DATA 00000000 in the flash unit's reset
1826653823 pass 0 flash clock edges from the proc reset to its release, flash_cs_n 1 at its end
1953253823 pass flash model counts 0 programs and 1 aborted commands, expected 0 and 1
3230353823 pass flash model reports 0 errors
pass flash_access (97 s simulation, 115 s in all)
```

The bench counted 147 passed and 0 failed, the checker 20 passed and 0 failed over 210 UDP packets.
The edges are counted at the pin from the rise of the flash unit's busy flag. A first count from the
return of the SPI write missed the first edge, because the transfer starts before the MCU frame ends.

The flash pins did not follow the proc reset at once. The PLL model stops `clk_proc` while it is
unlocked, and the flash unit's reset is a copy registered on `clk_proc`, so it asserted only when the
clock came back, 4,008 ns after `rst_proc`. For those 4 µs `flash_cs_n` stayed low and the flash clock
held its level, with the transfer frozen after 12 edges. The interface's "at once" holds from the flash
unit's own reset. A flash sees nothing but a long pause in a static SPI bus, and the cut command still
ends inside a byte, so the model dropped it.

A first version of the scenario read the identification, status and page word after the release and
programmed the image only after them, so `CONTROL` was written 122 µs after the release. The image
skipped the new frame 0, as the writer's table says for a frame that opens while streaming is off, so
its first row reached the writer before the stream was on again. The checker takes the stream as
restarted 14.3 µs after the `CONTROL` write (1,963.5 µs) and the frame as opened two chirp periods and
40 µs after its first tick (1,970.1 µs), so it expected the frame and failed chirps 1 to 3 of it as
missing. The scenario now programs the image right after the two register reads, as `resets_pll` does.
Which of the two is right in that window was not settled.

## Seen failing

A wrong expected byte. The run directory was written by `stimulus.py` and the expected value of the
third page word was changed from 0x7F1A_5039 to 0x7F1A_5038 in `commands.txt`:

```
FAIL testbench checks: 1 problem(s) [146 passed, 1 failed]
    register 0x25 reads 7f1a5039, expected 7f1a5038
19 passed, 1 failed
```

The scenario with the cut moved to the 16th edge, a byte boundary, and with an empty `flash.hex`:

```
0 FAIL 0 flash bytes loaded from /work/wt/h6/build/flash_bad_a/flash.hex
1826970380 FAIL proc reset inside a flash byte, after 16 clock edges
1949402713 FAIL register 0x25 reads 0000ffff, expected 82b70eee
1953602713 FAIL flash model counts 1 programs and 0 aborted commands, expected 0 and 1
FAIL testbench checks: 68 problem(s) [79 passed, 68 failed]
```

The page reads returned 0xFFFF_FFFF from the empty flash, and the flash programmed the two whole bytes
that had been shifted before the reset, which the first page word read after it shows.

A copy of `rtl/` with three changes to `flash_access.sv`: `flash_cs_n` reset to 0, `data_value` left out
of the reset, and MOSI toggled at every rising flash clock. Built as
`make -C tb/top RTL_DIR=$PWD/build/doctored_flash/rtl BUILD=$PWD/build/doctored_flash/top` with the
bench before the edge count was taken from the busy flag, and run on the scenario unchanged:

```
1011644085 flash model: MOSI changed 9 ps before the clock rose
1024400000 FAIL register 0x25 reads ffffffff, expected ffef4018
1826792600 FAIL flash_cs_n 0 and flash clock 0 1 ns into the flash unit's reset, 4001 ns after the proc reset
1826792600 FAIL FLASH_CONTROL 00000000 and FLASH_DATA ffffffff in the flash unit's reset
1826824934 FAIL 0 flash clock edges from the proc reset to its release, flash_cs_n 0 at its end
1831024934 FAIL register 0x25 reads ffffffff, expected 00000000
1953424934 FAIL flash model counts 0 programs and 0 aborted commands, expected 0 and 1
3230524934 FAIL flash model reports 1887 errors
FAIL testbench checks: 74 problem(s) [73 passed, 74 failed]
```

## Not checked

No program or erase is run to completion at the top level, and no sector erase, block erase or read of
`FLASH_DATA` while busy is made there; the flash unit testbench covers those. The proc reset comes only
from PLL A, whose model stops `clk_proc`, so a proc reset with the clock running was not tried at the
top level. The MISO level the model drives during command bytes is not checked. The checker's handling
of a stream restart close to a frame's opening, described above, was left as it is.
