# penwortham-pid

`penwortham_pid` is the particle-identification engine of the RICH sector trigger ASIC. For each accepted event it loads up to 64 tracks, 512 hit pixels and each track's expected photon yields, starts every track as a pion, and flips one track hypothesis per pass to the alternative that raises the event's Poisson log-likelihood most. It is built as one flat IHP SG13G2 hard macro at 115 MHz with five SRAMs and two evaluation lanes.

![Routed layout](runs/routed.png)

The design is **not signed off**. Two layouts have reached GDS. The first (route 1, final 1) ran every sign-off check in both modes. DRC, LVS, routing, antennas, the grid, IR drop and power passed, while setup at the slow corner, slew and load, clock skew and port skew failed. The second (route 3) routes the frozen RTL on the revised floorplan. `signoff/pending` lists what is open, with its cause.

## Outline and RTL freeze

The RTL is frozen at a0ccd9f. From then on an RTL change needs a reason from a report, a review or a failing test. The outline follows from 53% starting utilization and joins the locked limits:

| Item | Value |
|---|---|
| Die width | 2,090.88 um |
| Die height | 1,393.92 um |
| Die area | 2,914,519 um2 |
| Core | 17.76 um to 2,073.12 um by 18.90 um to 1,375.92 um |

## Targets against measured results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Clock, setup with 5% OCV | slack >= 0 at 115 MHz (`clk` 8.6957 ns, `lite_clk` 17.3913 ns), every mode and corner | slow -5.76 ns (2,620 endpoints), typical -0.18 ns, fast 2.15 ns; shift mode 24.4 ns at slow | final 1, 1c6b5df |
| | | route 3 at global route: slow -1.74 ns after repair (TNS -63 ns, GRT parasitics, an estimate) | route 3, e30c63c |
| Hold | slack >= 0 | slow -0.34 ns, typical -0.24 ns, fast -0.20 ns (25 endpoints at slow) | final 1, 1c6b5df |
| Clock skew at port registers | at most 0.5 ns | 0.72 ns at slow (14 of 7,048 port registers over) | final 1, 1c6b5df |
| Clock slew | at most 150 ps at typical | 389 ps on 2 clock pins | final 1, 1c6b5df |
| Slew and load | within the Liberty limits | 162 pins over the slew limit, 69 over the load limit, at slow | final 1, 1c6b5df |
| Routing, antennas | clean | 0 router violations, 0 antenna violations | final 1, 1c6b5df |
| DRC (kit's decks), LVS | clean | 0 DRC violations (density not checked by the command), LVS clean with the SRAMs as black boxes | final 1, 1c6b5df |
| Static IR drop | within 3% per rail | 0.10% (1.2 mV), grid fed over all TopMetal1 pins | final 1, 1c6b5df |
| Power | reported | 89.0 mW on the workload at the typical corner | final 1, 1c6b5df |
| Longest pass, full event | at most 1,000 cycles | 584 cycles | bench `test=workload`, a0ccd9f |
| Longest pass of any event without errors | at most 1,000 cycles | 999 cycles (lane mix at the 399-entry limit) | bench `test=lanemix`, a0ccd9f |
| Event (loading, six passes, results) | at most 7,590 cycles (66 us) | 5,129 cycles | bench `test=workload`, a0ccd9f |
| Pass with one list at the limit | at most 1,000 cycles | 959 cycles at 399 entries (512 entries: 1,070) | bench `test=longlist`, a0ccd9f |
| Size | about 32,000 cells (estimate), at most 64,000 | 42,465 logic cells without buffers and ties, 7,159 flip-flops, LANES = 2; 62,159 placed cells after routing | sign-off `size`, final 1 |
| Utilization and outline | 53% at the start, width over height 1.5 | 53.04% at the start; 47.8% of the core outside the SRAMs after routing | floorplan check and `measure.tcl`, route 3 and final 1 |
| Coverage | 90% of lines and branches | 99.8% lines, 99.6% branches | `signoff --only coverage`, 23de6da |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 | `signoff --only mutants`, 23de6da |

Figures from the bench come from the RTL with the kit's SRAM models. Figures at global route use the global router's parasitics, so they are estimates. Final 1 is the first pass: route 1 of 1c6b5df, the final stage without the ECO stage, and 18 clock-tree nets renamed by hand in a copy of its database, since they shared a cell's name (fixed in e30c63c). Its bench figures predate the list limit of 399. The runs table and the records are in `runs/`.

## Open

- Setup at the slow corner. Route 1 lost 3.5 ns between the tree and global routing, because 374 nets detoured around the track table and in and out of the log pipeline's slice tier. Route 3 has the track table at the west edge, logic rows inside the deep tiers and more global-route capacity, and reached -1.74 ns at global route. Its remaining detours go around the east end of the track table, between the loader and the north half, and the long nets from the lanes to their list SRAMs set the worst paths.
- Clock skew of about 1 ns after routing at slow (0.59 ns before routing), and port skew above 0.5 ns.
- Route 3's netlist has chains that end on registers whose clear comes from data, so the four-state check sees `scan_out[0]` and `scan_out[4]` unknown after reset. The stitching of faac673 fixes this and passes on its placement, but it has not been through a layout run.
- The ECO stage has not yet run on a routed database, and `make signoff` has not yet run from a clean checkout.
- DRC has not been run on route 3, and `runs/signoff.csv` has not been written by a whole run with `--record`.

Known weaknesses:

- The worst lane mix (999 cycles at the limit) was found by a search over lane layouts with a cycle model of the lane, which matched 26 measured layouts; it is not a proof that no legal event passes 1,000 cycles.
- The directed event for the log step covers one log unit (lane 1, proton slot); stuck bits in the other log units' step registers are reached only by the random data.
- The scan and four-state scripts name their work folder after the design file, so two runs on files of the same name overwrite each other.
- Repair and clock buffers that land in a slice join its group (68 cells in final 1), so they use slice rows.

## Repository

| Path | Contents |
|---|---|
| `doc/` | The plan (`plan.rst`), interface (`interface.rst`), unit interfaces, integration notes and the design review table |
| `rtl/` | SystemVerilog, one module per file; `penwortham_pid.sv` is the top |
| `model/` | Bit-exact reference model, its self-test, and the generator of the bench vectors in `tests/cases/` |
| `tb/` | The self-checking top-level testbench |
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

`make signoff` builds everything to GDS (`make synth floorplan scan pdn place cts route eco final views`), runs the sign-off command on it, and then the project's own checks: the scan shift simulation and the four-state check on the final netlist, `measure.tcl` (insertion delay, skew and utilization) at the slow and fast corners, and the slice check. `make signoff-checks` runs only the own checks on an existing final database, and `make bad-inputs` shows each of them failing on a broken copy. `make power-sources` writes the supply feed points, and `make routed-picture` the layout picture. `LANES` (default 2), `NUM_CORES` (default 8) and `STAGE_DIR` (default `build/lanes2`) are make variables. Build output goes to `build/`.
