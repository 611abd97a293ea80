# Kolding-FEU

Kolding-FEU is the beat-frequency estimator and chirp pair solver of an FMCW
lidar SoC, built in ASAP7 for a 1.0 GHz core clock. It refines the coarse
peaks of eight receive beams by iterated interpolated DFTs with in-place tone
cancellation, then pairs up-chirp and down-chirp returns into 64-bit point
records of range, velocity and intensity. The top level `kolding_feu` holds
eight copies of the hardened channel partition `feu_channel` (four
`fakeram_256x64` SRAMs each, 32 in all) in a row, with the register ring node
and the pair solver in a central section.

![Placed top level: eight partitions, central section, station bands](runs/kolding_feu_place.png)

The design is **not signed off**. It is placed at both levels on its designed
floorplan. The clock trees, routing, GDS and the full sign-off run are the
next stage of work.

## Targets and results

The table gives each target of the specification against the latest measured
figure, with the run that produced it (records in `runs/`, table in
`runs/runs.rst`).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Chirp pair processing time (worst case) | 25,600 cycles | 24,131 cycles | bench workload, `bench_pair_cycles` (T3) |
| Estimator pass | 560 cycles | 548 cycles | bench workload, `bench_pass_cycles` (T3) |
| Partition setup at SS, 1.0 GHz, placed, ideal clocks | WNS 0 at sign-off, -50 ps at placement | +11.7 ps, TNS 0 | P2 |
| Top setup at SS, 1.0 GHz, placed, ideal clocks | WNS 0 at sign-off, -50 ps at placement | +0.3 ps func, +0.4 ps shift, TNS 0 | T2 |
| Partition size | 26,000 cells planned | 45,255 cells synthesized (`MIXER_WIDTH` = 14) | S1 |
| Top size | 14,000 cells planned | 23,030 cells synthesized | S2 |
| Partition utilization | 54% routed | 48.3% placed, 51 to 56% projected | P2 |
| Channels between partitions | at most 12 um | 10.03 um (floorplan) | T2 |
| SLVT share, partition | at most 35% of cells | 22.0% (`scripts/vt_mix.tcl`) | P2 |
| SLVT share, top | at most 35% of cells | 16.8% | T2 |
| Clock insertion, flat | at most 600 ps | not built yet | |
| Clock skew, flat | at most 100 ps | not built yet | |
| Hold buffers | under 10% of cell area | not built yet | |
| Static IR drop | 1.0% partition, 2.0% top | not run | |
| Flat setup and hold with parasitics | 0 ps | not run (no routed database) | |
| DRC, LVS, antennas | none | not run (no GDS) | |

## Required tools

The project needs these tools, all installed on the build machine:

- `signoff`, the sign-off command. Only its SIGNOFF PASS counts as signed off.
- OpenROAD-flow-scripts (`$FLOW_HOME`, default `/opt/orfs/flow`) with its ASAP7
  platform, OpenROAD, Yosys with `read_slang`, OpenSTA.
- Verilator 5 and Icarus Verilog.
- KLayout (layout pictures).
- Python 3 with NumPy (reference model and cases), GNU make.

## Test command

```
make ci
```

`.ci/run` installs the Debian packages it needs and calls it. It runs, at
both levels, `signoff run --only lock,design,bench` and the mutant check; the
partition's flow through global placement with its constraint, macro, supply,
floorplan and scan checks; `signoff run --early` on the placed partition and on
the synthesized top; and prints `N passed, N failed`.

## Building

| Target | Result |
|---|---|
| `make channel` | partition synthesis, floorplan, power grid, scan, placement and abstract views in `build/feu_channel/` |
| `make top` | top synthesis on the partition views, floorplan, power grid, scan, placement and timing in `build/kolding_feu/` |
| `make channel-check` | floorplan and scan targets on the placed partition |
| `make channel-check-flipped` | the same check on a database with a mirrored SRAM, which must fail |
| `make channel-pictures top-pictures` | layout pictures |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make model` | the review figures of the reference model |

`make signoff` and `make views` (GDS, LEF, Liberty, netlist, SPEF, SDC of the
routed design) are not defined yet: the flow ends at detailed placement.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog of both levels, one module per file; `feu_params.vh` holds `MIXER_WIDTH` |
| `tb/` | self-checking top-level testbench, nine runs |
| `model/` | bit-accurate reference model, case generator, review figures |
| `tests/cases/` | generated stimulus and expected records |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | ORFS synthesis settings and the OpenROAD stages of each level |
| `scripts/` | own checks and generators |
| `signoff/` | sign-off configurations, locked limits and the list of open items |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table, run records and layout pictures |

## Open items

- `signoff/pending` lists every known miss. The RTL is not frozen and coverage
  is not in CI yet.
- Both levels are far above their planned cell counts. The partition's outline
  is therefore 92.88 x 185.76 um instead of 78 x 156 um, and the top strip is
  891.6 x 214.4 um instead of 755 x 182 um.
- The own checks that stand beside the sign-off command (flat timing, flat
  clock arrival, hold-buffer area, the four-state simulation, the scan shift
  simulation) are not written yet.

## Known weaknesses

- The bench checks pairs that it builds itself (in the resets run and the
  dropped pair of the backpressure run) within tolerances, not bit for bit:
  range and velocity within 16 units, intensity within 8%. Model cases are
  compared exactly.
- After a reset in mid-transfer of the configuration, the core copy is checked
  through records only for `DOPPLER_LIMIT`, not for `THRESHOLD` or
  `MAX_PASSES`. Resets are always applied between clock edges, so the case of a
  release within 100 ps of an edge is not exercised.
- The pair-tag wrap after four pairs, ties in the velocity match and a ring
  reset inside a model case are not covered by any case.
- The mutant check passes at the partition (27 of 30 over all modules, 19 of
  20 in control logic) but not at the top, whose draw catches 24 of 30 against
  a bar of 26 (control 18 of 20). The six survivors change idle pipeline flags'
  reset values, an unreachable bit of the clamp compare, the engine clock
  gate's enable, a compare bit of the pass-time maximum and the solver's
  amplitude hold; the item is open in `signoff/pending`.
- A seed one to two bins from its tone converges on a sidelobe in 29% of
  starts (specification, section 5.9); the design relies on seeds within half
  a bin.
- In the placed partition the capture logic lies between the SRAM stacks, not
  along the north edge as planned. Slew repair built `scan_en` in the
  partition as a chain of 34 buffers, which arrives 2.3 ns late in shift mode
  with 7.9 ns of slack left.
- The placed top keeps three slew violations (worst 351 ps against 320 ps),
  and its worst func path, `pt_ready` to the point FIFO, has 0.3 ps to spare.
  The partition views used by the top come from the placed partition with an
  ideal clock.

