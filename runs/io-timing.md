# External interface budgets on run g

The ADC lanes had no timing budget at the balls, and the SDRAM, RGMII, SPI and flash budgets in the
specification used assumed figures only. `scripts/io_timing.py` now fills one budget per interface from
the routed seed, the Trellis speed grade 8 figures and marked assumed figures (`doc/io_timing.rst`).

It was run on seed 2 of run g (f8f00b3), the committed seed, with `OUT` a folder that holds a link to
that run's `routed_2.json`:

```
python3 scripts/io_timing.py OUT 2
```

nextpnr-ecp5 0.11.1 loaded `routed_2.json` and ran the script inside it, and the whole run took 2 min 18 s.
The load prints five warnings that the PLL output nets named in the LPF do not exist, because the routed
design carries them under their global buffer names. The extraction reads no clock constraint, so they
do not change a figure. The report ends:

```
adc_left capture hold: margin 0.664 ns: PASS
rgmii receive hold: margin 0.103 ns: PASS
sdram read data setup: margin 2.939 ns: PASS
spi MOSI at the synchronizer setup: margin 2.812 ns: PASS
128 passed, 0 failed
```

| budget | setup or lead (ns) | hold or lag (ns) | before |
|---|---|---|---|
| ADC lanes, each side, 30 DELAYF taps | 0.678 | 0.664 | no budget |
| ADC lanes at 0 taps, the reset value | 1.428 | -0.086 | no budget |
| RGMII transmit | 0.300 | 0.300 | 0.30, 0.30, all assumed |
| RGMII receive | 1.295 | 0.103 | 0.50, 0.50, all assumed |
| SDRAM command | 4.000 | 2.700 | 4.0, 2.7 over tIS and tIH, all assumed |
| SDRAM read | 2.939 | 2.232 | 7.6 - u and u - 2.5 for u of 3 to 6 ns, assumed |
| SPI MISO against the 50 and 25 ns guaranteed | 7.141 | 6.259 | 3.7, 4.2, routing assumed |
| SPI MOSI at the synchronizer | 2.812 | 5.846 | not budgeted |
| SPI CS_N at the synchronizer | 8.673 | 8.874 | not budgeted |
| MDIO write | 188.081 | 189.919 | 200 ns less pad and board delays |
| MDIO read | 78.424 | 19.699 | 89 ns less pad and board delays |
| flash MOSI | 39.920 | 35.594 | 36.4, 34.4 over the flash's 2 and 5 ns |
| flash MISO | 57.191 | 17.352 | 55.8, 16.1 |

nextpnr gives 0.000 ns for every global and edge clock tree, so the two budgets that compare a clock
with its data at one register, ADC and RGMII receive, rest on assumed insertions (0.3 to 0.8 ns and 0.3
to 0.6 ns). At the largest one the ADC lanes miss hold without taps, which the 4 to 57 taps cure, and the
RGMII receive hold keeps 0.103 ns, lost above 0.70 ns of insertion. MOSI routes 2.188 ns later than SCK,
more than the 2 ns of input skew from which the master's limits were derived. The limits still hold, with
2.812 ns of setup and 5.846 ns of hold at the first synchronizer flop.

The script was then run on the same seed with the pad of `sdram_dq[7]` removed from the routed delays
(`--routes` with a doctored copy of `io_routes_2.json`). It failed with exit status 1 and
`port sdram_dq[7]: no routed pad: FAIL`, `input: no routed pad for sdram_dq[7]: FAIL` and
`123 passed, 2 failed`. A missing `routed_2.json` gave `0 passed, 1 failed`. `tests/test_io_timing.py`
passed 14 of 14, and with the margin test of the script loosened to -100 ns two of its tests failed.

Not run: the script on seeds 3 and 4 of run g, and a release run, in which `scripts/release.sh` calls it
on the committed seed.
Not checked: the clock tree insertions, the DELAYF tap count that the MCU loads, the skew between two pins
of one cell type, simultaneous switching and the board.
