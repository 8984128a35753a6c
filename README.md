# penwortham-pid

`penwortham_pid` is the particle-identification engine of the RICH sector trigger ASIC. For each accepted event it loads up to 64 tracks, 512 hit pixels and each track's expected photon yields, starts every track as a pion, and flips one track hypothesis per pass to the alternative that raises the event's Poisson log-likelihood most. It is built as one flat IHP SG13G2 hard macro at 115 MHz with five SRAMs and two evaluation lanes.

![Routed layout](runs/routed.png)

The design is **not signed off**. Three layouts have reached GDS. Route 3 (pictured) routes the frozen RTL on the revised floorplan and has been through a whole `signoff run --record` (`runs/signoff.csv`). Every check passed but setup and hold, slew and load, and clock slew, which are open, and DRC passed with the kit's extra rules. It misses slow setup by 2.41 ns, hold by up to 38 ps, slew and load on 61 pins and clock slew on 3 pins. The worst setup paths ran through the lane's shared track multiplexer, which dde6739 splits after the freeze. Run 4 places and routes that RTL, and at global route it misses slow setup by 0.55 ns (an estimate from global routes), against 1.74 ns for route 3. After detailed routing, without the ECO stage, it misses by 3.22 ns at sign-off on weak gates that were left on long routed nets (`runs/second-pass.rst`). `signoff/pending` lists what is open, with its cause.

## Outline and RTL freeze

The RTL is frozen at a0ccd9f. From then on an RTL change needs a reason from a report, a review or a failing test. One change has been made since: dde6739 gives the flip its own track look-up, for the worst setup paths in route 3's sign-off report (`runs/second-pass.rst`). It changes no cycle count. The outline follows from 53% starting utilization and joins the locked limits:

| Item | Value |
|---|---|
| Die width | 2,090.88 um |
| Die height | 1,393.92 um |
| Die area | 2,914,519 um2 |
| Core | 17.76 um to 2,073.12 um by 18.90 um to 1,375.92 um |

## Targets against measured results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Clock, setup with 5% OCV | slack >= 0 at 115 MHz (`clk` 8.6957 ns, `lite_clk` 17.3913 ns), every mode and corner | slow -2.41 ns (274 endpoints with `scan_en` held at 0 in func), typical 0.89 ns, fast 2.47 ns; shift mode 22.76 ns at slow. Run 4 at global route after repair: slow -0.55 ns, TNS -3.3 ns (estimate) | route 3 record run, 36ba8d9; run 4, dde6739 |
| Hold | slack >= 0 | slow -0.007 ns, typical -0.008 ns, fast -0.036 ns; shift mode -0.038 ns at fast | route 3, e30c63c |
| Clock skew at port registers | at most 0.5 ns | 0.29 ns at slow | route 3, e30c63c |
| Clock skew and insertion delay | reported | `clk` 2.71 to 3.27 ns at slow (skew 0.57 ns), `lite_clk` 3.42 to 3.49 ns | `measure.tcl`, route 3 |
| Clock slew | at most 150 ps at typical | 281 ps on 3 clock pins | route 3, e30c63c |
| Slew and load | within the Liberty limits | 42 pins over the slew limit and 19 over the load limit at slow | route 3 record run, 36ba8d9 |
| Routing, antennas | clean | 0 router violations, 0 antenna violations | route 3, e30c63c |
| DRC (kit's decks), LVS | clean | DRC clean on route 3 with the main and extra rules (density not checked by the command); LVS clean on route 3 and run 4, with the SRAMs as black boxes | route 3 record run, 36ba8d9; run 4, dde6739 |
| Static IR drop | within 3% per rail | 0.094% (1.1 mV), fed only where the chip's TopMetal2 straps are assumed to cross (every 100 um) | route 3, e30c63c |
| Power | reported | 87.1 mW on the workload at the typical corner | route 3, e30c63c |
| Longest pass, full event | at most 1,000 cycles | 584 cycles | bench `test=workload`, a0ccd9f |
| Longest pass of any event without errors | at most 1,000 cycles | 999 cycles (lane mix at the 399-entry limit) | bench `test=lanemix`, a0ccd9f |
| Event (loading, six passes, results) | at most 7,590 cycles (66 us) | 5,129 cycles | bench `test=workload`, a0ccd9f |
| Pass with one list at the limit | at most 1,000 cycles | 959 cycles at 399 entries (512 entries: 1,070) | bench `test=longlist`, a0ccd9f |
| Size | about 32,000 cells (estimate), at most 64,000 | 42,465 logic cells without buffers and ties, 7,159 flip-flops, LANES = 2; 60,899 cells after routing | sign-off `size`, route 3 |
| Utilization and outline | 53% at the start, width over height 1.5 | 53.04% at the start; 46.9% of the core outside the SRAMs after routing | floorplan check and `measure.tcl`, route 3 |
| Coverage | 90% of lines and branches | 99.8% lines, 99.6% branches | `signoff --only coverage`, 9c24026 |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 18 of 20; survivors in `tb/mutants.rst` | `signoff --only mutants`, 9c24026 |

Figures from the bench come from the RTL with the kit's SRAM models. Final 1 is the first pass: route 1 of 1c6b5df, the final stage without the ECO stage, and 18 clock-tree nets renamed by hand in a copy of its database, since they shared a cell's name (fixed in e30c63c). Route 3 is the flow of e30c63c on the RTL of a0ccd9f, also finished without the ECO stage. Its gate-level simulation and equivalence were run against its own synthesised netlist in a run of their own (`runs/route3-equiv.txt`). The runs table and the records are in `runs/`.

## Open

- Setup at the slow corner. Route 3 misses by 2.41 ns. Its worst paths ran from `pass_start` and `flip_start` through the lane's shared track multiplexer, which dde6739 splits, and from the lanes to their list SRAMs. Run 4, on that RTL, is at -0.55 ns (TNS -3.3 ns) after repair at global route. Detailed routing then left weak gates on long nets, and without the ECO stage run 4 misses by 3.22 ns at sign-off, on the loader's clock-gate enables, with 68 slew and 40 load pins. One of its nets keeps an antenna ratio of 210 (limit 200) after three repair rounds.
- Hold misses of up to 38 ps, and slew and load on 61 pins of route 3. The ECO stage repairs these on the routed database. Its first run on route 3 reached a clean detailed route, but was stopped in its antenna round, so it has no sign-off figure yet (`runs/second-pass.rst`).
- Clock slew of up to 281 ps at the typical corner on 3 clock pins of lane 1's update registers.
- Route 3's netlist has chains that end on registers whose clear comes from data, so the four-state check sees `scan_out[0]` and `scan_out[4]` unknown after reset. The stitching of faac673 fixes this. Run 4 uses it, but the four-state check has not yet run on its netlist.
- `make signoff` has not yet run from a clean checkout. Its flow alone took about four hours on route 3 (detailed routing and two antenna rounds 155 minutes), and the kit's extra DRC rules take almost three hours more, so it needs a session of its own.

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

`make signoff` builds everything to GDS (`make synth floorplan scan pdn place cts route eco final views`), runs the sign-off command on it, and then the project's own checks: the scan shift simulation and the four-state check on the final netlist, `measure.tcl` (insertion delay, skew and utilization) at the slow and fast corners, and the slice check. `make signoff-checks` runs only the own checks on an existing final database, and `make bad-inputs` shows each of them failing on a broken copy. `make eco SIGNOFF_PARASITICS=DIR` repairs the routed database with the extraction of a sign-off run whose parasitics folder is `DIR` (without it, the route stage's own). `make power-sources` writes the supply feed points, and `make routed-picture` the layout picture. `LANES` (default 2), `NUM_CORES` (default 8) and `STAGE_DIR` (default `build/lanes2`) are make variables. Build output goes to `build/`.
