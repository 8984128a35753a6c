# penwortham-pid

`penwortham_pid` is the particle-identification engine of the RICH sector trigger ASIC. For each accepted event it loads up to 64 tracks, 512 hit pixels and each track's expected photon yields, starts every track as a pion, and flips one track hypothesis per pass to the alternative that raises the event's Poisson log-likelihood most. It is built as one flat IHP SG13G2 hard macro at 115 MHz with five SRAMs and two evaluation lanes.

![Floorplan of run 8, standard cells coloured by unit](runs/run8-units.png)

The design is **signed off**: `make signoff` on a clean checkout of ca56545 (run 8, pictured) gave `SIGNOFF PASS` for `penwortham_pid`, with every check run (30 passed; `frozen`, `rebuilt`, `levels` and `faults` have nothing to judge), and the project's own checks all passed. It took 108 minutes on 8 cores. `runs/fifth-pass.rst` records the pass that closed it, and `runs/run8-signoff.txt` the run's own lines.

## Release 1.0

Release 1.0 is the layout of run 8, released at 4cceb53. On a clean working tree of 4cceb53 with run 8's build folder (every stage's inputs unchanged), `make signoff` and then `signoff run signoff/penwortham_pid.toml --release` both gave **`SIGNOFF PASS`** for `penwortham_pid` (31 passed; `frozen`, `levels` and `faults` have nothing to judge), and the own checks passed (`runs/release-1.0.txt`). Every figure equals run 8's in the table below.

- Views: the abstract (`penwortham_pid.lef`) and the slow and fast timing models are committed in `release/1.0/` and listed under `[[rebuilt]]` in `signoff/penwortham_pid.toml`, so every sign-off run holds the views that it builds to them (3 of 3 equal on the release run). The GDS, scan netlist and chain description, extraction at both corners, the constraints of both modes and the slice plan and check build with `make views` (`doc/integration.rst`, Views).
- `runs/signoff.csv` holds run 8's figures (`signoff run --record` on run 8).
- The kit's extra DRC rules, which sign-off leaves out of a release of over 10,000 cells, passed on the release GDS: `drc` 3 of 3 items, 0 markers in each of the six tiles of the extra rules, in 77 minutes (`runs/release-1.0-extra-drc.txt`, the configuration that `make extra-drc` writes).
- Open: the items under Open below; none is a sign-off miss.

## Outline and RTL freeze

The RTL is frozen at a0ccd9f. From then on an RTL change needs a reason from a report, a review or a failing test. Two changes have been made since, each for the worst setup path of a sign-off report, and neither changes a cycle count: dde6739 gives the flip its own track look-up (route 3, `runs/second-pass.rst`), and ee85117 holds the lane's count with the candidate and compares the list's stop after the register (run 5, `runs/fourth-pass.rst`). Since ca56545 synthesis reads the RTL without implicit memories and names each register of an unpacked array after its element (`flow/scripts/array_names.py`), so that sign-off's `rtl` check pairs the registers with the RTL's. The outline follows from 53% starting utilization and is one of the locked limits. The flow holds it through `DIE_WIDTH` and `DIE_HEIGHT`, and the floorplan check compares the die with them. With ca56545 the cells fill 53.47% of the core at the start (53.37% with ee85117's synthesis).

| Item | Value |
|---|---|
| Die | 2,090.88 um x 1,393.92 um (2,914,519 um2) |
| Core | 17.76 um to 2,073.12 um by 18.90 um to 1,375.92 um |
| Track table | upright on the west edge, pins east (`doc/plan.rst`, Floorplan) |

## Targets against measured results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Clock, setup with 5% OCV | slack >= 0 at 115 MHz (`clk` 8.6957 ns, `lite_clk` 17.3913 ns), every mode and corner | slow +0.055 ns, typical +1.81 ns, fast +2.63 ns | run 8, ca56545 |
| Hold | slack >= 0 | func: slow +0.053 ns, typical +0.063 ns, fast +0.015 ns; shift: slow +0.129 ns, typical +0.095 ns, fast +0.015 ns | run 8, ca56545 |
| Clock skew at port registers | at most 0.5 ns | `clk` 0.398 ns at slow, 0.249 ns at typical, 0.173 ns at fast; `lite_clk` 0.020 ns | run 8, ca56545 |
| Clock skew and insertion delay | reported | `clk` 2.67 to 3.45 ns at slow (skew 0.78 ns), 1.25 to 1.57 ns at fast; `lite_clk` 3.56 to 3.62 ns at slow, 1.52 to 1.55 ns at fast | `measure.tcl`, run 8, ca56545 |
| Clock slew | at most 150 ps at typical | 96 ps | run 8, ca56545 |
| Slew, load and fanout | within the Liberty limits | no pin over; worst slew lane 0's list `A_ADDR[0]` 0.454 ns at slow (limit 0.595 ns) | run 8, ca56545 |
| Routing, antennas | clean | 0 router violations, 0 antenna violations | run 8, ca56545 |
| DRC (kit's decks), LVS | clean | main decks and extra rules clean; LVS clean, with the SRAMs as black boxes | run 8, ca56545; extra rules on the release GDS, 4cceb53 |
| Netlist against RTL and synthesis | equal | `rtl` 6 of 6 items, `equiv` 6 of 6, gate-level simulation 24 of 24 | run 8, ca56545 |
| Static IR drop | within 3% per rail | VDD 0.082% (0.98 mV), VSS 0.080% (0.96 mV), with a feed every 100 um where the chip's TopMetal2 straps cross | run 8, ca56545 |
| Power | reported | 87.3 mW on the workload at the typical corner (clock 33.3 mW, SRAMs 15.3 mW) | run 8, ca56545 |
| Longest pass, full event | at most 1,000 cycles | 584 cycles | bench `test=workload`, run 8, ca56545 |
| Longest pass of any event without errors | at most 1,000 cycles | 999 cycles (lane mix at the 399-entry limit) | bench `test=lanemix`, run 8, ca56545 |
| Event (loading, six passes, results) | at most 7,590 cycles (66 us) | 5,129 cycles | bench `test=workload`, run 8, ca56545 |
| Pass with one list at the limit | at most 1,000 cycles | 959 cycles at 399 entries (512 entries: 1,070) | bench `test=longlist`, run 8, ca56545 |
| Size | about 32,000 cells (estimate), at most 64,000 | 43,519 logic cells without buffers and ties, 7,159 flip-flops, LANES = 2; 61,914 cells after routing | sign-off `size`, run 8, ca56545 |
| Utilization and outline | 53% at the start, width over height 1.5 | 53.47% at the start, in the outline frozen at 53.04%; 47.4% of the core outside the SRAMs after routing | floorplan check, CI on 0ceb634 (ca56545's netlist); `measure.tcl`, run 8 |
| Coverage | 90% of lines and branches | 99.80% lines, 99.61% branches | sign-off `coverage`, run 8, ca56545 |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 18 of 20; survivors in `tb/mutants.rst` | sign-off `mutants`, run 8, ca56545 |

Figures from the bench come from the RTL with the kit's SRAM models. `runs/signoff.csv` holds the figures that the `record` check holds later runs to. Earlier layouts and their figures are in `runs/`.

## Open

Nothing that sign-off judges is open. These are open beyond it:

- The clock-tree stage balances `lite_clk` and the port registers on the placement estimate, which puts `clk` later than the extraction does. On run 8 `lite_clk` reaches its registers 0.55 ns after the mean of `clk` at the slow corner (3.58 against 3.02 ns); the block times every transfer between the two with these arrivals, so it costs only slack. A balance of the port registers in the ECO stage, on the extraction, stopped on EST-0104 at its first new buffer and is not in the flow.
- The hit inputs on Metal3 cannot cross the upright track table and route round its ends, up to 418 um on run 8 (101 nets over 200 um). Moving every west hit pin to Metal5 would avoid it (design review, F3).
- The tree builder inserts chains of delay buffers to balance latency (twelve `buf_16` ahead of the port-register group on run 8), which sets the insertion delay near 3 ns at the slow corner.
- Repair at global route stopped at -0.42 ns on run 8 (the sequencer's track-gain registers behind a weak `a21oi_1`); the extraction after detailed routing and the ECO stage closed it. Sign-off's worst setup path carries three hold delay cells (2.0 ns in all).
- The kit's extra DRC rules are off in `signoff/penwortham_pid.toml`, as at a release, and every sign-off run leaves them out; `make extra-drc` runs them (77 minutes on run 8's layout, which passed).

Known weaknesses:

- The worst lane mix (999 cycles at the limit) was found by a search over lane layouts with a cycle model of the lane, which matched 26 measured layouts; it is not a proof that no legal event passes 1,000 cycles.
- The directed event for the log step covers one log unit (lane 1, proton slot); stuck bits in the other log units' step registers are reached only by the random data.
- `tests/lane_equiv/run.sh` proves cbefb7f's lane equal to dde6739's, but leaves 10 points unproven against the lane of ee85117: the next state of `stream_stop` matches only on states reached from reset, which the induction does not know. The bench's unchanged figures stand in for that proof.
- The scan and four-state scripts name their work folder after the design file, so two runs on files of the same name overwrite each other.
- Repair and clock buffers that land in a slice taller than one row join its group, so they use slice rows.
- `flow/scripts/array_names.py` takes every unpacked array of the RTL to run upwards (`[N]` or `[1:N]`), as all of them do; an array declared downwards would get its registers' element numbers reversed, which the `rtl` check would show.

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
| `release/` | The abstract and timing models of each release, copied by `make release-views` from the views of the release's run |
| `runs/` | The table of runs, a record of each run that decided something, and `signoff.csv`, the figures that the `record` check holds later runs to |

## Tools

The project needs the machine's `signoff` command (the sign-off), OpenROAD-flow-scripts with the `ihp-sg13g2` platform, OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout's Python module (`$PYTHON_EXE`) and Python 3. Only `SIGNOFF PASS` from `signoff run signoff/penwortham_pid.toml` counts as signed off.

## Use

The test command is

    make ci

It runs the model's self-test, checks that the committed vectors are the generator's, runs `signoff run signoff/penwortham_pid.toml --only lock,design,bench,coverage,mutants`, the four-state reset check, the flow through placement (`make place`), the floorplan and scan check, the scan shift simulation, and `signoff run --early` on the placed database.

`make signoff` builds everything to GDS (`make synth floorplan scan pdn place cts route eco final views`), runs the sign-off command on it with `NUM_CORES` jobs, and then the project's own checks: the scan shift simulation and the four-state check on the final netlist, `measure.tcl` (insertion delay, skew and utilization) at the slow and fast corners, the slice check, and the Liberty check of each hand-off model against flat timing. `make views` writes every hand-off view into `views/penwortham_pid/` of the stage folder (`doc/integration.rst`, Views), and `make unit-picture` the floorplan picture coloured by unit. `make signoff-checks` runs only the own checks on an existing final database, and `make bad-inputs` shows each of them failing on a broken copy. `make eco SIGNOFF_PARASITICS=DIR` repairs the routed database with the extraction of a sign-off run whose parasitics folder is `DIR` (without it, the route stage's own, scaled to each corner as sign-off scales it). `make power-sources` writes the supply feed points, and `make routed-picture` the layout picture. `make extra-drc` runs the kit's extra DRC rules on the final layout (about 2.8 hours), and `make release-views` copies the abstract and the two timing models into `release/$(RELEASE)` (default 1.0). `LANES` (default 2), `NUM_CORES` (default 8) and `STAGE_DIR` (default `build/lanes2`) are make variables. Build output goes to `build/`.
