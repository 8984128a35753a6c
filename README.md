# penwortham-pid

`penwortham_pid` is the particle-identification engine of the RICH sector trigger ASIC. For each accepted event it loads up to 64 tracks, 512 hit pixels and each track's expected photon yields, starts every track as a pion, and flips one track hypothesis per pass to the alternative that raises the event's Poisson log-likelihood most. It is built as one flat IHP SG13G2 hard macro at 115 MHz with five SRAMs and two evaluation lanes.

![Floorplan of run 7e, standard cells coloured by unit](runs/run7e-units.png)

The design is **not signed off**. Run 7e (pictured, the flow of 623454e on the RTL of ee85117) is the best layout so far. At sign-off it meets setup (+0.096 ns at the slow corner) and hold (+0.022 ns) in both modes at every corner, port skew (0.285 ns against 0.5 ns), clock slew, DRC with the kit's main decks, LVS, antennas, IR drop, equivalence and gate-level simulation, and the project's own checks pass. One pin is open: lane 0's list SRAM input `A_REN` sees a 0.603 ns slew at the slow corner, 8 ps over its 0.595 ns limit. `make signoff` has not yet run from a clean checkout of this flow, and the layout of run 7e needs the ECO stage's new margins, which a clean run applies in its first round. `signoff/pending` lists what is open, with its cause, and `runs/fourth-pass.rst` records this pass.

## Outline and RTL freeze

The RTL is frozen at a0ccd9f. From then on an RTL change needs a reason from a report, a review or a failing test. Two changes have been made since, each for the worst setup path of a sign-off report, and neither changes a cycle count: dde6739 gives the flip its own track look-up (route 3, `runs/second-pass.rst`), and ee85117 holds the lane's count with the candidate and compares the list's stop after the register (run 5, `runs/fourth-pass.rst`). The outline follows from 53% starting utilization and is one of the locked limits. The flow holds it through `DIE_WIDTH` and `DIE_HEIGHT`, and the floorplan check compares the die with them. With ee85117 the cells fill 53.37% of the core at the start.

| Item | Value |
|---|---|
| Die | 2,090.88 um x 1,393.92 um (2,914,519 um2) |
| Core | 17.76 um to 2,073.12 um by 18.90 um to 1,375.92 um |
| Track table | upright on the west edge, pins east (`doc/plan.rst`, Floorplan) |

## Targets against measured results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Clock, setup with 5% OCV | slack >= 0 at 115 MHz (`clk` 8.6957 ns, `lite_clk` 17.3913 ns), every mode and corner | slow +0.096 ns, typical +1.96 ns, fast +2.75 ns | run 7e, 623454e |
| Hold | slack >= 0 | func: slow +0.063 ns, typical +0.067 ns, fast +0.022 ns; shift: slow +0.117 ns, typical +0.081 ns, fast +0.022 ns | run 7e, 623454e |
| Clock skew at port registers | at most 0.5 ns | 0.285 ns | run 7e, 623454e |
| Clock skew and insertion delay | reported | `clk` 2.66 to 3.31 ns at slow (skew 0.66 ns), 1.23 to 1.51 ns at fast; `lite_clk` 3.51 to 3.57 ns at slow | `measure.tcl`, run 7 (same tree as 7e) |
| Clock slew | at most 150 ps at typical | 99 ps | run 7e, 623454e |
| Slew and load | within the Liberty limits | one pin over: lane 0's list `A_REN` 0.603 ns at slow (limit 0.595 ns); no load misses | run 7e, 623454e |
| Routing, antennas | clean | 0 router violations, 0 antenna violations | run 7e, 623454e |
| DRC (kit's decks), LVS | clean | main decks clean; LVS clean, with the SRAMs as black boxes; the extra rules last ran on route 3, clean | run 7e, 623454e; route 3 record run, 36ba8d9 |
| Static IR drop | within 3% per rail | 0.075% (0.89 mV) with a feed every 100 um where the chip's TopMetal2 straps cross; 0.082% (0.99 mV) with a feed every 200 um | run 7e; run 7 for the 200 um feed |
| Power | reported | 87.7 mW on the workload at the typical corner | run 7e, 623454e |
| Longest pass, full event | at most 1,000 cycles | 584 cycles | bench `test=workload`, ee85117 |
| Longest pass of any event without errors | at most 1,000 cycles | 999 cycles (lane mix at the 399-entry limit) | bench `test=lanemix`, ee85117 |
| Event (loading, six passes, results) | at most 7,590 cycles (66 us) | 5,129 cycles | bench `test=workload`, ee85117 |
| Pass with one list at the limit | at most 1,000 cycles | 959 cycles at 399 entries (512 entries: 1,070) | bench `test=longlist`, ee85117 |
| Size | about 32,000 cells (estimate), at most 64,000 | 43,220 logic cells without buffers and ties, 7,159 flip-flops, LANES = 2; 61,730 cells after routing | sign-off `size`, run 7e |
| Utilization and outline | 53% at the start, width over height 1.5 | 53.37% at the start, in the outline frozen at 53.04%; 47.3% of the core outside the SRAMs after routing | floorplan check, ee85117; `measure.tcl`, run 7 |
| Coverage | 90% of lines and branches | 99.8% lines, 99.6% branches | `signoff --only coverage`, 9c24026 |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 18 of 20; survivors in `tb/mutants.rst` | `signoff --only mutants`, 9c24026 |

Figures from the bench come from the RTL with the kit's SRAM models. Run 7e's sign-off ran without the RTL checks (`runs/run7e-signoff.txt`). Coverage and mutants were last measured at 9c24026, before ee85117 changed the lane; CI runs both on every landing. Earlier layouts and their figures are in `runs/`.

## Open

- Lane 0's list SRAM input `A_REN` sees a 0.603 ns slew at the slow corner (limit 0.595 ns). Its driver, a `nor3_1`, follows a `nor3_1` that drives 57 fF with a 1.1 ns slew. The ECO stage, reading the route stage's extraction with a 20% slew margin, left it, and a second round with sign-off's extraction of run 7e (run 7f) left it too, though its resizer reported slew misses; why it does not repair this SRAM input is not yet known.
- `make signoff` has not run from a clean checkout of this flow. Its last clean run (f9a410a, `runs/clean-signoff.txt`) was on run 4's flow. Run 7e was built stage by stage: run 7's placement and tree, its route, and an ECO round with this commit's margins on run 7's routed database.
- The clock-tree stage balances `lite_clk` and the port registers on the placement estimate, which puts `clk` 0.3 to 0.5 ns later than the extraction does. `lite_clk` reaches its registers 0.55 ns after the mean of `clk` at the slow corner, and an early leaf delayed by the stage was in fact late on run 6b. A balance of the port registers in the ECO stage, on the extraction, stopped on EST-0104 at its first new buffer and is not in the flow.
- The hit inputs on Metal3 cannot cross the upright track table and route round its ends, up to 424 um, with 2.5 ns of setup slack left. Moving every west hit pin to Metal5 would avoid it (design review, F3).
- The tree builder inserts chains of delay buffers to balance latency (eight `buf_16` ahead of the register group in run 6b), which sets the insertion delay near 3 ns at the slow corner.
- The kit's extra DRC rules take 2.8 hours on this die and are off in `signoff/penwortham_pid.toml`, as at a release. They last ran on route 3, which passed them.
- Hand-off: the views, the Liberty check and the integration notes are in place (`make views`, `doc/integration.rst`); no release has been made.

Known weaknesses:

- The worst lane mix (999 cycles at the limit) was found by a search over lane layouts with a cycle model of the lane, which matched 26 measured layouts; it is not a proof that no legal event passes 1,000 cycles.
- The directed event for the log step covers one log unit (lane 1, proton slot); stuck bits in the other log units' step registers are reached only by the random data.
- `tests/lane_equiv/run.sh` proves cbefb7f's lane equal to dde6739's, but leaves 10 points unproven against the lane of ee85117: the next state of `stream_stop` matches only on states reached from reset, which the induction does not know. The bench's unchanged figures stand in for that proof.
- The scan and four-state scripts name their work folder after the design file, so two runs on files of the same name overwrite each other.
- Repair and clock buffers that land in a slice taller than one row join its group, so they use slice rows.

## Repository

| Path | Contents |
|---|---|
| `doc/` | The plan (`plan.rst`), interface (`interface.rst`), unit interfaces, integration notes and the design review table |
| `rtl/` | SystemVerilog, one module per file; `penwortham_pid.sv` is the top |
| `model/` | Bit-exact reference model, its self-test, and the generator of the bench vectors in `tests/cases/` |
| `tb/` | The self-checking top-level testbench, and the surviving mutants with their reasons (`mutants.rst`) |
| `tests/` | Vectors, the four-state reset check (`xprop/`), the scan shift simulation (`scan/`), the bad-input runs of the layout checks (`layout/`) and the CI script |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | Synthesis settings and the project's own OpenROAD stages |
| `signoff/` | Sign-off configuration, locked limits, supply feed points and open items |
| `runs/` | The table of runs, a record of each run that decided something, and `signoff.csv`, the figures that the `record` check holds later runs to |

## Tools

The project needs the machine's `signoff` command (the sign-off), OpenROAD-flow-scripts with the `ihp-sg13g2` platform, OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout's Python module (`$PYTHON_EXE`) and Python 3. Only `SIGNOFF PASS` from `signoff run signoff/penwortham_pid.toml` counts as signed off.

## Use

The test command is

    make ci

It runs the model's self-test, checks that the committed vectors are the generator's, runs `signoff run signoff/penwortham_pid.toml --only lock,design,bench,coverage,mutants`, the four-state reset check, the flow through placement (`make place`), the floorplan and scan check, the scan shift simulation, and `signoff run --early` on the placed database.

`make signoff` builds everything to GDS (`make synth floorplan scan pdn place cts route eco final views`), runs the sign-off command on it with `NUM_CORES` jobs, and then the project's own checks: the scan shift simulation and the four-state check on the final netlist, `measure.tcl` (insertion delay, skew and utilization) at the slow and fast corners, the slice check, and the Liberty check of each hand-off model against flat timing. `make views` writes every hand-off view into `views/penwortham_pid/` of the stage folder (`doc/integration.rst`, Views), and `make unit-picture` the floorplan picture coloured by unit. `make signoff-checks` runs only the own checks on an existing final database, and `make bad-inputs` shows each of them failing on a broken copy. `make eco SIGNOFF_PARASITICS=DIR` repairs the routed database with the extraction of a sign-off run whose parasitics folder is `DIR` (without it, the route stage's own, scaled to each corner as sign-off scales it). `make power-sources` writes the supply feed points, and `make routed-picture` the layout picture. `LANES` (default 2), `NUM_CORES` (default 8) and `STAGE_DIR` (default `build/lanes2`) are make variables. Build output goes to `build/`.
