# Kolding-FEU

Kolding-FEU is the beat-frequency estimator and chirp pair solver of an FMCW
lidar SoC, built in ASAP7 for a 1.0 GHz core clock. It refines the coarse
peaks of eight receive beams by iterated interpolated DFTs with in-place tone
cancellation, then pairs up-chirp and down-chirp returns into 64-bit point
records of range, velocity and intensity. The top level `kolding_feu` holds
eight copies of the hardened channel partition `feu_channel` (four
`fakeram_256x64` SRAMs each, 32 in all) in a row, with the register ring node
and the pair solver in a central section.

<img src="runs/kolding_feu_route.png" width="640" alt="Routed top, run R2: partitions in a row, central section in the middle, station bands at the edges">

## Release 1.0

Release 1.0 is commit `a4496fb`. Its `make signoff` run
from a clean checkout, run R2 (record `runs/make_signoff.rst`), rebuilt
both levels to GDS and ran both sign-off runs and the own checks in 4 h
06 min on this machine (15 cores), within the six hours aimed at. The
hand-off views of R2 are described in `doc/integration.rst`. Run R3,
`make signoff` on a clean clone of commit `159d429` (release 1.0's design,
flow and sign-off configuration), judged both levels against R2's figures
in `runs/signoff.csv` in 4 h 42 min: every figure came out equal, and the
`record` check passed at both levels (record `runs/make_signoff.rst`).
Run R4 did the same on commit `565d8b9`, release 1.0's design and flow with
one more bench trial (a configuration written while a pair is in
processing, Kolding-FEU verification, section 2.2), in 4 h 35 min, with the
same verdicts and every figure again equal to R2's.

| Level | Verdict of run R4 |
|---|---|
| Partition `feu_channel` | SIGNOFF PASS, 28 checks, `record` among them |
| Top `kolding_feu` | SIGNOFF OPEN (not signed off): 27 checks pass, `record` among them, two open, each on a row of `signoff/pending`, none failed |
| Own checks | 14 of 14 pass |

A run with `--release` on R2's partition databases (lock and record
included) gave SIGNOFF PASS, 29 checks.

The partition is signed off. The top is not: its verdict is SIGNOFF OPEN,
on the two rows of `signoff/pending`:

- `kolding_feu:mutants:all`: the testbench catches 24 of 30 mutants over
  all modules against a bar of 26 (19 of 20 in control logic). The six
  survivors change no port value in any reachable state (record
  `runs/top_mutants.rst`), but the command's proof does not decide them at
  the top's size.
- `kolding_feu:ir` (`tool:`): the command reads 2.97% on VDD and 3.07% on
  VSS against 2%, because it joins each partition to the top's grid at one
  row of points. The own check `top_ir_drop`, which spreads each
  partition's current along its straps, stands in and reads 0.85% on VDD
  and 0.79% on VSS.

The RTL is frozen at commit `beab8e4`. Every figure below is run R2's,
made from commit `a4496fb`, unless its row names another run; runs R3 and
R4 repeated each figure of `runs/signoff.csv`.

## Targets and results

The table gives each target of the specification against the figure of
release 1.0's run and the run that produced it. Run records are in `runs/`,
the run table in `runs/runs.rst`. Sign-off figures are those of the
`signoff` command. Each level's main figures are kept in `runs/signoff.csv`:
`make signoff` compares a run's figures with them (the `record` check, 2%),
and they are written there only by `make signoff SIGNOFF_FLAGS=--record`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks | R2 |
| Partition die | 16,200 um2 | 15,992 um2 (90.288 x 177.120 um) | R2 |
| Partition utilization | 54% | 54.76% (own check) | R2 |
| Partition setup and hold, extracted | 0 | +15.0 ps at SS, +4.5 ps at FF | R2 |
| Partition clock latency, skew, port skew | 240 ps, 40 ps, 50 ps | 229.7 ps, 37.2 ps, 20.5 ps | R2 |
| SRAM clock pins against the flops' mean | 10 ps | -1.9 to +1.7 ps at SS, -3.5 to +3.5 ps at FF | R2 |
| Partition static IR drop | 1.0% | 0.41% | R2 |
| Top die | 187,500 um2 | 185,537 um2 (853.632 x 217.350 um) | R2 |
| Channels between partitions | 12 um | 10.064 um (own check) | R2 |
| Top sign-off | SIGNOFF PASS | SIGNOFF OPEN: open on mutants and `ir` (tool) | R2 |
| Top router violations | 0 | 0 | R2 |
| Top setup and hold, sign-off | 0 | +29.7 ps at SS, +2.0 ps at FF | R2 |
| Clock insertion and skew, flat | 600 ps, 100 ps | 443.3 ps and 76.9 ps at SS | own check, R2 |
| Clock slew | 60 ps at TT | 38.4 ps | R2 |
| Data slew | 320 ps | 280 ps at SS | R2 |
| Static IR drop, top | 2% | 0.85% (own check `top_ir_drop`; the command reads 3.07%) | R2 |
| Hold buffers | under 10% of cell area | top 7.44%, partition 1.43% | own check, R2 |
| SLVT share | 35% of cells | top 13.78%, partition 22.15% | own check, R2 |
| Chirp pair processing time | 25,600 cycles | 24,131 cycles | bench, R2 |
| Estimator pass | 560 cycles | 548 cycles | bench, R2 |
| Mutants, partition | 26 of 30, 14 of 20 control | 27 of 30, 19 of 20 | R2 |
| Mutants, top | 26 of 30, 14 of 20 control | 24 of 30, 19 of 20 | R2 |
| Coverage, lines and branches | 90% | partition 99.77% and 99.81% | R2 |
| make signoff wall time | 6 h | 4 h 06 min | R2 |
| Cell counts | 26,000 and 14,000 planned | 45,251 and 22,963 synthesized | R2 |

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
