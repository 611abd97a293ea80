# Kolding-FEU

Kolding-FEU is the beat-frequency estimator and chirp pair solver of an FMCW
lidar SoC, built in ASAP7 for a 1.0 GHz core clock. It refines the coarse
peaks of eight receive beams by iterated interpolated DFTs with in-place tone
cancellation, then pairs up-chirp and down-chirp returns into 64-bit point
records of range, velocity and intensity. The top level `kolding_feu` holds
eight copies of the hardened channel partition `feu_channel` (four
`fakeram_256x64` SRAMs each, 32 in all) in a row, with the register ring node
and the pair solver in a central section.

<img src="runs/kolding_feu_route.png" width="640" alt="Routed top, run T16: partitions in a row, central section in the middle, station bands at the edges">

## Status

No release has been made. Release 1.0 waits for one `make signoff` run from a
clean checkout, which has not been made.

- The partition is signed off: run P9 gives SIGNOFF PASS (27 checks) on the
  54% outline, at 15,992 um2 of die.
- The top on P9's views (run T16, 853.6 x 217.4 um, 185,537 um2) is routed
  to GDS with no router violation left and has a full sign-off run:
  SIGNOFF OPEN (25 checks pass) on four rows of `signoff/pending`: the
  mutant draw, the `ir` item (`tool:`, the command's lumped model of a
  partition), data slew at three pins and clock slew at TT on six pins,
  the last two new with T16 and not yet repaired.
- Own checks on T16 and P9 pass except `flat_clock_skew` (125.0 ps at SS
  against 100 ps), which is open: the central section's clock ends 34.1 ps
  late against the stations once extracted.
- `signoff/pending` lists every open item with its figure and run.

The RTL is frozen at commit `beab8e4`. The partition's figures come from
commit `ff1290f` (run P9); the top's from commit `dee51e7` (T16 to global
routing) and `dca0415` (T16 from detailed routing on).

## Targets and results

The table gives each target of the specification against the latest
measured figure and the run that produced it. Run records are in `runs/`,
the run table in `runs/runs.rst`. Sign-off figures are those of the
`signoff` command.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks | P9 |
| Partition die | 16,200 um2 | 15,992 um2 (90.288 x 177.120 um) | P9 |
| Partition utilization | 54% | 54.76% (own check) | P9 |
| Partition setup and hold, extracted | 0 | +10.2 ps at SS, +4.2 ps at FF | P9 |
| Partition clock latency, skew, port skew | 240 ps, 40 ps, 50 ps | 230.9 ps, 36.8 ps, 21.6 ps | P9 |
| SRAM clock pins against the flops' mean | 10 ps | -2.4 to +0.7 ps at SS, -4.4 to +2.9 ps at FF | P9 |
| Partition static IR drop | 1.0% | 0.33% | P9 |
| Top die | 187,500 um2 | 185,537 um2 (853.632 x 217.350 um) | T16 |
| Channels between partitions | 12 um | 10.064 um (own check) | T16 |
| Top sign-off | SIGNOFF PASS | SIGNOFF OPEN on mutants, `ir` (tool), slew and clock slew | T16 |
| Top router violations | 0 | 0 | T16 |
| Top setup and hold, sign-off | 0 | +20.5 ps at SS, +2.2 ps at FF | T16 |
| Clock insertion and skew, flat | 600 ps, 100 ps | 463.8 ps and 125.0 ps at SS (skew open) | own check, T16 |
| Static IR drop, top | 2% | 0.83% (own check `top_ir_drop`; the command reads 3.07%) | T16 |
| Hold buffers | under 10% of cell area | top 7.72%, partition 1.43% | own check, T16 and P9 |
| SLVT share | 35% of cells | top 13.47%, partition 22.06% | own check, T16 and P9 |
| Chirp pair processing time | 25,600 cycles | 24,131 cycles | bench, P9 |
| Estimator pass | 560 cycles | 548 cycles | bench, P9 |
| Mutants, partition | 26 of 30, 14 of 20 control | 27 of 30, 19 of 20 | P9 |
| Mutants, top | 26 of 30, 14 of 20 control | 24 of 30, 19 of 20 | M1 to M5 |
| Coverage, lines and branches | 90% | partition 99.77% and 99.81% | P9 |
| Cell counts | 26,000 and 14,000 planned | 45,251 and 22,971 synthesized | S1, T13 |

The first estimate was 26,000 cells a partition, 14,000 at the top and about
222,000 placed cells. Trial synthesis at the smallest accepted
`MIXER_WIDTH` (14) gave 45,300 and 23,000 cells, because the mixer, the
accumulators and the update unit's divider map to more ASAP7 cells than the
estimate allowed (record `channel_sizing`). The outlines follow from those
counts at 54% utilization. Nothing was padded or cut to meet a count.

## Required tools

The project needs these tools, all installed on the build machine:

- `signoff`, the sign-off command. Only its SIGNOFF PASS counts as signed off.
- OpenROAD-flow-scripts (`$FLOW_HOME`, default `/opt/orfs/flow`) with its
  ASAP7 platform, OpenROAD, Yosys with `read_slang`, OpenSTA.
- Verilator 5 and Icarus Verilog.
- KLayout.
- Python 3 with NumPy, GNU make.

## Test command

```
make ci
```

`.ci/run` installs the Debian packages that it needs and calls it. The build
targets, the own checks and the repository's layout are described in
`doc/flow.rst`, the bench and its open gaps in `doc/verification.rst`, and
the hand-off views in `doc/integration.rst`.
