# penwortham_pid release 1.1

Generated files: `make release-views` copied them from the hand-off views of run 10
(`make signoff` on a clean working tree of 932e9b3, which reused run 9's stages
through detailed routing, `runs/sixth-pass.rst`). Do not
edit them; sign-off's `rebuilt` check holds each to the view that a run builds.

| File | Contents |
|---|---|
| `penwortham_pid.lef` | Abstract: pins on their layers, the outline blocked on Metal1 to Metal5, supply pins on TopMetal1 |
| `penwortham_pid_slow.lib` | Timing model at 1.08 V, 125 C |
| `penwortham_pid_fast.lib` | Timing model at 1.32 V, -40 C |

The GDS, the scan netlist, the extraction, the constraints and the slice plan are
built by `make views` into `views/penwortham_pid/` of the stage folder and are not
committed (`doc/integration.rst`, Views).
