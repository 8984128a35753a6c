# penwortham-pid

`penwortham_pid` is the particle-identification engine of the RICH sector trigger ASIC. For each accepted event it loads up to 64 tracks, 512 hit pixels and each track's expected photon yields, starts every track as a pion, and flips one track hypothesis per pass to the alternative that raises the event's Poisson log-likelihood most. It is built as one flat IHP SG13G2 hard macro at 115 MHz with five SRAMs and two evaluation lanes.

![Routed layout of run 5](runs/run5-routed.png)

The design is **not signed off**. Run 5 (pictured, the flow of c4b5efe on the RTL of dde6739) is the best layout so far. At sign-off it misses slow setup by 0.099 ns on 4 endpoints, shift-mode hold by 34 ps on one reset input, port skew by 51 ps, and the load limit on one SRAM output pin, and one scan input lacks its input buffer. DRC with the kit's main decks, LVS, antennas, IR drop, equivalence and gate-level simulation pass, as do the project's own checks. Run 4 had missed setup by 3.22 ns. Two causes were found: the platform's Metal5 capacitance is half of sign-off's extraction, so repair before routing missed the load of long Metal5 wires, and the track table, flush with the west edge, sent every wire between the two halves round its east end (`runs/third-pass.rst`). `signoff/pending` lists what is open, with its cause.

## Outline and RTL freeze

The RTL is frozen at a0ccd9f. From then on an RTL change needs a reason from a report, a review or a failing test. One change has been made since: dde6739 gives the flip its own track look-up, for the worst setup paths in route 3's sign-off report (`runs/second-pass.rst`). It changes no cycle count. The outline follows from 53% starting utilization and joins the locked limits. The flow holds it through `DIE_WIDTH` and `DIE_HEIGHT`, and the floorplan check compares the die with them (run 4 had been sized again from dde6739's cells):

| Item | Value |
|---|---|
| Die width | 2,090.88 um |
| Die height | 1,393.92 um |
| Die area | 2,914,519 um2 |
| Core | 17.76 um to 2,073.12 um by 18.90 um to 1,375.92 um |

## Targets against measured results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Clock, setup with 5% OCV | slack >= 0 at 115 MHz (`clk` 8.6957 ns, `lite_clk` 17.3913 ns), every mode and corner | slow -0.099 ns (4 endpoints, TNS -0.19 ns), typical 1.85 ns, fast 2.65 ns | run 5, c4b5efe |
| Hold | slack >= 0 | func mode met (slow 0.074 ns, typical 0.062 ns, fast 0.042 ns); shift mode -0.034 ns at fast on `lite_rst_n` into its synchroniser | run 5, c4b5efe |
| Clock skew at port registers | at most 0.5 ns | 0.55 ns at slow (16 hit-pipe registers over) | run 5, c4b5efe |
| Clock skew and insertion delay | reported | `clk` 2.57 to 3.52 ns at slow (skew 0.94 ns), `lite_clk` 3.27 to 3.33 ns, from the flow's nominal extraction | `measure.tcl`, run 5 |
| Clock slew | at most 150 ps at typical | 113 ps | run 5, c4b5efe |
| Slew and load | within the Liberty limits | no slew misses; the track table's `A_DOUT[34]` drives 67.8 fF (limit 64 fF) at slow | run 5, c4b5efe |
| Routing, antennas | clean | 0 router violations, 0 antenna violations | run 5, c4b5efe |
| DRC (kit's decks), LVS | clean | main decks clean on run 5 (the extra rules last ran on route 3, clean); LVS clean, with the SRAMs as black boxes | run 5, c4b5efe; route 3 record run, 36ba8d9 |
| Static IR drop | within 3% per rail | 0.10% (1.2 mV), fed only where the chip's TopMetal2 straps are assumed to cross (every 100 um) | run 5, c4b5efe |
| Power | reported | 86.9 mW on the workload at the typical corner | run 5, c4b5efe |
| Longest pass, full event | at most 1,000 cycles | 584 cycles | bench `test=workload`, a0ccd9f |
| Longest pass of any event without errors | at most 1,000 cycles | 999 cycles (lane mix at the 399-entry limit) | bench `test=lanemix`, a0ccd9f |
| Event (loading, six passes, results) | at most 7,590 cycles (66 us) | 5,129 cycles | bench `test=workload`, a0ccd9f |
| Pass with one list at the limit | at most 1,000 cycles | 959 cycles at 399 entries (512 entries: 1,070) | bench `test=longlist`, a0ccd9f |
| Size | about 32,000 cells (estimate), at most 64,000 | 43,444 logic cells without buffers and ties, 7,159 flip-flops, LANES = 2; 62,031 cells after routing | sign-off `size`, run 5 |
| Utilization and outline | 53% at the start, width over height 1.5 | 53.44% at the start, in the outline frozen at 53.04%; 47.5% of the core outside the SRAMs after routing | floorplan check, c4b5efe; `measure.tcl`, run 5 |
| Coverage | 90% of lines and branches | 99.8% lines, 99.6% branches | `signoff --only coverage`, 9c24026 |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 18 of 20; survivors in `tb/mutants.rst` | `signoff --only mutants`, 9c24026 |

Figures from the bench come from the RTL with the kit's SRAM models. Run 5's sign-off ran without the RTL checks, whose inputs did not change (`runs/run5-signoff.txt`). Earlier layouts and their figures are in `runs/`.

## Open

- Setup at the slow corner. Run 5 misses by 0.099 ns on 4 endpoints, from `u_loader.track_present` into lane 0's `candidate_stop`. A second ECO round on a copy of run 5 stopped at once on RSZ-0074 and has not been looked into.
- Hold in shift mode: `lite_rst_n` into its synchroniser misses by 34 ps at the fast corner. The flow repairs func mode only.
- Port skew at the slow corner is 0.55 ns (limit 0.5 ns). The hit pipe's registers at the corridor ends sit at the far leaves of the tree.
- The track table's `A_DOUT[34]` drives 67.8 fF (limit 64 fF).
- `scan_in[6]` reaches a flip-flop without an input buffer, because the chains are stitched after the inputs are buffered. The place stage now buffers each scan input after stitching; no layout has been routed with it yet.
- 139 nets still detour more than 200 um round the track table at global route, against 120 in run 4, though the longest detour fell from 866 to 512 um.
- `make signoff` ran once from a clean checkout, of f9a410a, in 5 h 4 min (`runs/clean-signoff.txt`). Its layout repeats run 4 with the ECO stage, and its verdict was `SIGNOFF FAIL`: the ECO stage left two antenna violations (one at a ratio of 586), and `record` fails on any layout whose figures differ from `runs/signoff.csv`, which holds route 3's. Setup missed by 0.69 ns. The own checks passed. It has not yet run on the flow of run 5, and `runs/signoff.csv` needs a `--record` run on the next layout.
- The ECO stage reports antenna violations left after its three repair rounds but does not stop on them (two on the clean-checkout run). Its detailed routing also ran single iterations on one thread for up to 51 minutes on run 4.
- The kit's extra DRC rules take 2.8 hours on this die and are off in `signoff/penwortham_pid.toml`, as at a release. They last ran on route 3, which passed them.

Known weaknesses:

- The worst lane mix (999 cycles at the limit) was found by a search over lane layouts with a cycle model of the lane, which matched 26 measured layouts; it is not a proof that no legal event passes 1,000 cycles.
- The directed event for the log step covers one log unit (lane 1, proton slot); stuck bits in the other log units' step registers are reached only by the random data.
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
| `runs/` | The table of runs and a record of each run that decided something |

## Tools

The project needs the machine's `signoff` command (the sign-off), OpenROAD-flow-scripts with the `ihp-sg13g2` platform, OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout's Python module (`$PYTHON_EXE`) and Python 3. Only `SIGNOFF PASS` from `signoff run signoff/penwortham_pid.toml` counts as signed off.

## Use

The test command is

    make ci

It runs the model's self-test, checks that the committed vectors are the generator's, runs `signoff run signoff/penwortham_pid.toml --only lock,design,bench,coverage,mutants`, the four-state reset check, the flow through placement (`make place`), the floorplan and scan check, the scan shift simulation, and `signoff run --early` on the placed database.

`make signoff` builds everything to GDS (`make synth floorplan scan pdn place cts route eco final views`), runs the sign-off command on it with `NUM_CORES` jobs, and then the project's own checks: the scan shift simulation and the four-state check on the final netlist, `measure.tcl` (insertion delay, skew and utilization) at the slow and fast corners, and the slice check. `make signoff-checks` runs only the own checks on an existing final database, and `make bad-inputs` shows each of them failing on a broken copy. `make eco SIGNOFF_PARASITICS=DIR` repairs the routed database with the extraction of a sign-off run whose parasitics folder is `DIR` (without it, the route stage's own, scaled to each corner as sign-off scales it). `make power-sources` writes the supply feed points, and `make routed-picture` the layout picture. `LANES` (default 2), `NUM_CORES` (default 8) and `STAGE_DIR` (default `build/lanes2`) are make variables. Build output goes to `build/`.
