# Kolding-FEU

Kolding-FEU is the beat-frequency estimator and chirp pair solver of an FMCW
lidar SoC, built in ASAP7 for a 1.0 GHz core clock. It refines the coarse
peaks of eight receive beams by iterated interpolated DFTs with in-place tone
cancellation, then pairs up-chirp and down-chirp returns into 64-bit point
records of range, velocity and intensity. The top level `kolding_feu` holds
eight copies of the hardened channel partition `feu_channel` (four
`fakeram_256x64` SRAMs each, 32 in all) in a row, with the register ring node
and the pair solver in a central section.

<img src="runs/kolding_feu_route.png" width="640" alt="Routed top, run X1g: partitions in a row, central section in the middle, station bands at the edges">

## Status

No release has been made. Release 1.0 waits for a whole `make signoff` run
from a clean checkout. Run R1 (commit `5a9e2c6`, record
`runs/make_signoff.rst`) signed off its partition (SIGNOFF PASS) 74 minutes
after the start and was stopped in the top's detailed route after 5 h 11
min, with 54 router markers left in the central section. Three changes
followed: the tree stage sets the central section's gated entry trees out
again after the tree builder, which had moved every entry gate to one spot;
the global route stage repairs slew on placement estimates first; and the
top's sign-off run shares the machine with the own checks. On copies of
R1's databases (runs X1 and X1g) the top's detailed route ended clean in
1 h 33 min (T16: 3 h 05 min), and a whole run now comes to about 4 h to
4 h 15 min on this machine (`doc/flow.rst`, section 2), not yet shown by a
`make signoff` run.

- The partition is signed off: runs P9 and R1 give SIGNOFF PASS (27
  checks) on the 54% outline, at 15,992 um2 of die.
- The top of run X1g (R1's partition views, 853.6 x 217.4 um, 185,537 um2)
  has a full sign-off run: SIGNOFF FAIL, 25 checks pass, open on the two
  rows of `signoff/pending` (the mutant draw, 24 of 30; the `ir` item,
  `tool:`, the command's lumped model of a partition), and failed on
  bookkeeping only: the data slew and clock slew rows that T16E needed had
  no failure under them any more (worst data slew 0.280 ns, clock slew at
  TT 38.4 ps), so they are removed, and its wire length differs from the
  figure that T16E recorded, since X1g was not run with `--record`.
- Every own check passes on X1g and R1's partition, flat clock skew
  included (76.9 ps at SS).
- `signoff/pending` lists every open item with its figure and run.

The RTL is frozen at commit `beab8e4`. The partition's figures come from
commit `ff1290f` (run P9) and `5a9e2c6` (R1); the top's from the commit
that records runs X1 and X1g.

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
| Top die | 187,500 um2 | 185,537 um2 (853.632 x 217.350 um) | X1g |
| Channels between partitions | 12 um | 10.064 um (own check) | X1g |
| Top sign-off | SIGNOFF PASS | SIGNOFF FAIL: open on mutants and `ir` (tool); two stale pending rows (removed) and the recorded wire length | X1g |
| Top router violations | 0 | 0 | X1g |
| Top setup and hold, sign-off | 0 | +29.7 ps at SS, +2.0 ps at FF | X1g |
| Clock insertion and skew, flat | 600 ps, 100 ps | 443.3 ps and 76.9 ps at SS | own check, X1g |
| Clock slew | 60 ps at TT | 38.4 ps | X1g |
| Data slew | 320 ps | 280 ps at SS | X1g |
| Static IR drop, top | 2% | 0.85% (own check `top_ir_drop`; the command reads 3.07%) | X1g |
| Hold buffers | under 10% of cell area | top 7.44%, partition 1.43% | own check, X1g and R1 |
| SLVT share | 35% of cells | top 13.78%, partition 22.15% | own check, X1g and R1 |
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
