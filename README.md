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

The design is **not signed off**. The partition is routed to GDS and passes
its full sign-off run (run P8, SIGNOFF PASS, 28 checks; P8 rebuilds P7 from
the same files). The top is routed to GDS on P8's views (run T15, with the
ECO stage's hold swaps as T15H): detailed routing left one violation after
eleven iterations in 137 minutes at 14 threads, an M2 spacing fault of a
clock net with a double-spacing rule in the central section, which the
sign-off command's routing check, holding such nets to the LEF's spacing,
passes. Its full sign-off run (T15H, record `top_signoff`) ends SIGNOFF
OPEN: every check passes but two that stand open in `signoff/pending`, the
top's mutant draw (24 of 30 against a bar of 26, whose six survivors change
no port value in any reachable state but are not decided by the command's
proof) and the IR item, where the command's lumped model of a hardened
partition reads 3.8% and the project's own check 0.79%. T15 without the
ECO stage's hold swaps missed hold at FF by 2.7 ps on four scan-in pins of
the point FIFO. The RTL is frozen at commit `beab8e4`
(`runs/rtl_freeze.rst`).

![Routed top, run T15H: M4 (cyan), M5 (blue), M6 (green) and M7 (orange); partitions in a row, central section in the middle, station bands at the edges](runs/kolding_feu_route.png)

![Routed partition, run P6: SRAM stacks on both edges, M4 and M5 wires, fill in the dark areas](runs/feu_channel_route.png)

## Targets and results

The table gives each target of the specification against the latest measured
figure, with the run that produced it (records in `runs/`, table in
`runs/runs.rst`). Sign-off figures are those of the `signoff` command.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Chirp pair processing time (worst case) | 25,600 cycles | 24,131 cycles | bench workload, `bench_pair_cycles` (P6) |
| Estimator pass | 560 cycles | 548 cycles | bench workload, `bench_pass_cycles` (P6) |
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks (P6: 29) | sign-off P8 (P6) |
| Partition sign-off, smaller core | SIGNOFF PASS | SIGNOFF PASS; setup +16.6 ps, hold +6.3 ps, latency 220.9 ps, skew 29.8 ps, port skew 18.3 ps, IR 0.41% | sign-off P8 |
| Partition setup, SS, extracted | WNS 0 | +13.9 ps | sign-off P6 |
| Partition hold, SS to FF, both modes | 0 | +5.3 ps | sign-off P6 |
| Partition clock latency, skew, port skew | 240 ps, 40 ps (plan budgets), 50 ps | 221.7 ps, 37.5 ps, 26.2 ps | sign-off P6 |
| Partition routing, DRC, LVS | no marker | pass | sign-off P6 |
| Partition static IR drop | 1.0% | 0.57% | sign-off P6 |
| Partition utilization | 54% | 52.5% (own check, 52 to 56% band); P6 49.0% | P7 |
| Hold buffers, partition | under 10% of cell area | 1.26% (P6 2.15%) | own check, P7 |
| SLVT share, partition | at most 35% of cells | 22.5% (P6 22.0%) | own check, P7 |
| Mutants, partition | 26 of 30, 14 of 20 | 27 of 30, 19 of 20 | sign-off P6 |
| Mutants, top | 26 of 30, 14 of 20 | 24 of 30, 19 of 20 | M1, sign-off T15H |
| Coverage, lines and branches | 90% | top 99.84% and 99.56%, partition 99.77% and 99.81% | C1 |
| Scan shift, partition | every chain | 4 chains of 742, pass on the routed netlists | P3, P5, P6, P7 |
| Scan shift, top | every chain | 35 chains of 742 to 4,313 flops (33,592 flops) pass on the routed netlist | T15H (T13, T10) |
| Four-state simulation | no unknown control output | pass | gate simulation record |
| Top trunk, spread of the partition pins | 20 ps | 19.8 ps at SS, 16.6 ps at FF extracted (T4: 0.5 ps and 0.4 ps on placement parasitics) | T15H |
| Top setup and hold after the tree | 0 | func: setup +32.5 ps SS, hold -4.0 ps FF; shift: setup +28.7 ps SS, hold -40.1 ps SS, mended in the route stage (placement parasitics) | T8 |
| Channels between partitions | at most 12 um | 10.064 um | own check, T15H |
| SLVT share, top | at most 35% of cells | 12.95% (routed database; T13 12.11%) | own check, T15H |
| Hold buffers, top | under 10% of cell area | 7.46%, 7,362 buffers (routed database) | own check, T15H |
| Partition size | 52,000 cells | 45,251 cells synthesized | P6 |
| Top size | 28,000 cells | 22,971 cells synthesized (state encoding kept) | T13 and T15 (S2: 23,030) |
| Clock insertion and skew, flat | 600 ps, 100 ps | 435.3 ps and 81.3 ps at SS, 294.1 ps and 72.6 ps at FF | own check, T15H |
| Flat setup and hold with parasitics | 0 | setup +13.7 ps at SS, hold +2.1 ps at FF and +21.1 ps at SS, both modes | own check, T15H |
| Top global routing | no overflow | 0 overflow, setup +32.8 ps, hold +2.1 ps (global-route parasitics) | T15 |
| Top detailed routing, GDS, sign-off | SIGNOFF PASS | routed with 1 router violation left (a double-spacing rule), GDS written; full sign-off run SIGNOFF OPEN: every check passes but mutants and IR (tool), both pending | T15H |
| Top setup and hold, sign-off | 0 | setup +19.3 ps at SS, hold +2.1 ps at FF, both modes; slew 284.2 ps at worst (limit 320 ps) | sign-off T15H |
| Static IR drop, top | 2% | 0.72% VDD, 0.79% VSS (own check `top_ir_drop`; the command reads 3.76% and 3.81% with its lumped model) | own check, T15H |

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
both levels, `signoff run --only lock,design,bench,coverage` (coverage since
the RTL freeze) and the mutant check; the
partition's flow through global placement with its constraint, macro, supply,
floorplan and scan checks; `signoff run --early` on the placed partition and on
the synthesized top; and prints `N passed, N failed`.

## Building

| Target | Result |
|---|---|
| `make signoff` | both levels from a clean checkout to GDS, the full sign-off run of each, then `make own-checks` |
| `make views` | hand-off views of both levels in `build/views/`: GDS, DEF, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC |
| `make channel-final` | partition from synthesis through placement, clock tree, routing, ECO, fill, extraction and GDS in `build/feu_channel/` |
| `make channel-views` | partition LEF abstract and Liberty, one corner to a session, from the routed database |
| `make top-cts`, `top-global-route`, `top-route`, `top-eco`, `top-final` | top on the partition views in `build/kolding_feu/`: floorplan to clock trees; global routing with timing repair; detailed routing (`TOP_ROUTE_THREADS`, 14, and `TOP_ROUTE_ITERATIONS`, 10); setup, slew and hold repair on extracted parasitics by flavour swaps, with no router; fill, netlist, SPEF and GDS |
| `make own-checks` | the own checks below, with a miss listed in `signoff/pending` counted as open |
| `make own-checks-bad` | each own check on a bad input, which must fail |
| `make scan-sim-channel scan-sim-top scan-sim-broken` | scan shift through every chain at 100 MHz; the last on a cut chain, which must fail |
| `make four-state four-state-broken` | four-state RTL simulation in Icarus; the last without a reset, which must fail |
| `make channel-check channel-check-flipped` | floorplan and scan targets; the second on a mirrored SRAM, which must fail |
| `make channel-pictures top-pictures` | layout pictures |
| `make cases`, `make model` | test cases and review figures of the reference model |

The partition's sign-off configuration takes another build folder by
`signoff run signoff/feu_channel.toml -D build=FOLDER`, which runs P4 and P5
used.

## Own checks

These scripts measure what the sign-off command does not. Each prints
`CHECK key PASS|FAIL figure limit`, fails when it cannot run, and was seen
failing on a bad input (`runs/own_checks.rst`, `runs/gate_sim.rst`).

| Key | Script | Measures |
|---|---|---|
| `flat_setup`, `flat_hold` | `scripts/flat_timing.tcl` | both levels flat in OpenSTA with extracted parasitics: setup at SS, hold at SS and FF, both modes |
| `flat_clock_insertion`, `flat_clock_skew` | `scripts/flat_clock.tcl` | clk insertion and skew over every core flop and SRAM clock pin at SS and FF, and the arrival at every partition and SRAM clock pin |
| `channel_utilization`, `channel_width` | `scripts/check_utilization.tcl` | routed partition utilization (54%, judged within 52 to 56%) and the channel widths (12 um) |
| `hold_buffer_area_*`, `vt_mix_*` | `scripts/hold_vt.tcl` | hold-buffer area (under 10% of cell area) and SLVT share (35%) per level |
| `scan_shift_*` | `tb/scan_shift_tb.sv`, `scripts/scan_chains.py` | every chain of both levels, gate level, 100 MHz |
| `four_state` | `tb/four_state_tb.v` | no unknown control output after reset, Icarus |
| `top_ir_drop` | `scripts/top_ir.tcl` | static IR drop of the top's grid (2%) with each partition's current spread along its M5 straps, in place of the sign-off command's `ir` item at the top |

The sign-off command's `ir` item cannot judge the top. It joins each
partition to the grid at the middle of each of its 21 full-height M5 supply
straps, so the partition's whole current enters at 21 points on one row, and
that node sets the figure (3.76% on run T10). The item stays open in
`signoff/pending` with a reason that begins with `tool:`, and `top_ir_drop`
stands in for it. Run on T10, the check reproduces the command's figure to
the digit when it lumps the current the same way (`make top-ir-lumped`).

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

- `signoff/pending` lists every known miss with its figure and run.
- The top's full sign-off run (T15H) is SIGNOFF OPEN on two pending rows:
  the top's mutant draw (see Known weaknesses) and the command's `ir`
  item, below.
- Detailed routing of T15 left one M2 spacing fault at x = 434.2 um in the
  central section's column over an M5 strap pair, between an entry gate's
  root clock net, which carries a double-spacing rule, and a signal net.
  The command's routing check holds such nets to the LEF's spacing and
  passes; T13 had its short and 8 more violations at the same place.
- The setup readings of one path differ between tools on T15: +13.7 ps in
  the ECO stage and the flat own check, +30.4 ps in the final stage's
  report and +19.3 ps in the sign-off command (`pt_ready` into the point
  FIFO). The cause was not traced.
- Global-route parasitics overstate the clock nets by 63 to 85 ps at SS
  (T13: partition pins 282 ps there, 211 to 227 ps extracted), so the
  clock balance read at global route does not hold; extracted, the central
  section is 5.6 ps after the stations' mean on T15 (T13: 3.8 ps).
- An ECO that adds or moves cells stops in its router with DRT-1231 on
  `u_ring_node/capture[920]`'s scan-enable pin on T10's database, although
  no cell beside that flop changes; padding new cells crashes the
  legaliser, and working out every access point again does not help. The
  ECO stage therefore only swaps flavours: faster on setup paths and slew
  drivers, slower on hold paths.
- The sign-off command's `ir` item lumps each partition's current at the
  middle of its straps (see Own checks), and stays open with a `tool:`
  reason. Run again with the command's version 1.6d on T13's and T15H's
  databases, it reads the same 3.76% and 3.81%.
- The partition's SRAM clock pins lie -12.0 to +6.3 ps from its flops' mean
  (run P8; P7: -13.2 to +6.7 ps), so one of the four is outside the plan's
  10 ps.
- Both levels are far above their planned cell counts. The partition's core
  is therefore 89.424 x 179.280 um instead of 78 x 156 um (run P7), and the
  top strip on it is 864.0 x 221.7 um instead of 755 x 182 um.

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
  a bar of 26 (control 19 of 20, run M1). The six survivors change no port
  value in any reachable state (reasons in `runs/top_mutants.rst`), but the
  command's proof does not decide them at the top's size; the item is open
  in `signoff/pending`. The solver test relies on equal return times in every
  partition and does not cover a lone pair on the beam just served.
- A seed one to two bins from its tone converges on a sidelobe in 29% of
  starts (specification, section 5.9); the design relies on seeds within half
  a bin.
- In the placed partition the capture logic lies between the SRAM stacks, not
  along the north edge as planned.
- The SRAM clock pins and the clock leaves are balanced on placement
  estimates at SS only. With extracted parasitics the SRAM pins lie -11.0 to
  +0.6 ps from the flops' mean in run P3, -17.8 to +28.3 ps in P5 and -16.5
  to +7.8 ps in P6, against the plan's 10 ps. The global router takes a clock
  net with a register on it as a signal net, and one level-2 net of P6 without
  a register still has 111 um of M3 in its guides, for a reason not found.
- The top's station delay chains are tuned at SS. At FF the north stations
  launch 30 to 35 ps early against the partition's port flops, which hold
  repair covers with buffers (run T4).
- Scan shift is simulated without cell delays and with `scan_en` constant,
  so the capture cycle and hold on the chains are left to static timing.
- The ring node forwards `ring_in_write` on idle words, so `ring_out_write`
  is known only when the neighbour drives it on idle words too; the
  four-state run drives it.
- Flat timing reads each SPEF once, the top's first; reading the top's again
  drops the partition side of every boundary net.
