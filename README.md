# Zugspitze-TMO

Zugspitze-TMO (`tmo`) is the HDR tone-mapping output formatter of a TV and
set-top video decoder. It reads the decoder's losslessly compressed reference
frames (10-bit PQ, BT.2020, 4:2:0, 8x4 tiles) over one 128-bit AXI4 master,
tone-maps them with a curve built from the previous frame's histogram, and
writes SDR raster (BT.709, RGB 10:10:10:2) back over the same master at one
pixel per cycle of a 1.1 GHz core clock. It is one flat ASAP7 block with eight
SRAM macros.

![Routed tmo block, run 006](doc/images/tmo_routed.png)

## Targets and results

The table gives each target of the statement of work against its latest
measured figure, with the run that produced it (records in `runs/`). The
layout figures come from the whole sign-off run 006 on the RTL of commit
2ac1aa1 and the layout scripts of commit a6c0f4f.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Setup at SS 0.63 V 100 C, 5% OCV, 909 ps | slack at least 0 | +40.7 ps (TT +117.3, FF +157.9) | 006 |
| Hold at FF | slack at least 0 | +7.7 ps (SS +18.3) | 006 |
| Throughput | at least 990 pixels per 1000 cycles | 1000 | bench workload |
| Standard cells | about 50,000 | 48,564 at synthesis (3 lanes) | 001, 006 |
| Outline | 3:2 at 54% starting utilization | core 187.6 x 124.7 um, die 191.7 x 129.1 um; 64.5% after the tree and repair | 006 |
| SLVT share | at most 28% of cells | 4.3% | 002 |
| Flip-flops behind clock gates | at least 90% | 98.7% | 002 |
| Control outputs after reset | never unknown | known in every cycle | 002 |
| Static IR drop | at most 3% per rail | 6.9% VDD, 6.1% VSS (open) | 006 |
| Idle power, TT | at most 15% of full load | 13.3% (1.48 of 11.14 mW) | 004b |
| Half-load power, TT | at most 60% of full load | 47.6% (5.30 of 11.14 mW) | 004b |
| Router and DRC markers, LVS | none | 0, 0, LVS pass | 006 |
| Block sign-off | SIGNOFF PASS | SIGNOFF FAIL: 27 checks pass, `ir` and `record` open | 006 |

Power figures are standard-cell power from gate-level activity of the bench
runs on the routed netlist of commit 8c824dd; SRAM power rests on
typical-only views and is an estimate.

## Status

The block is not signed off. The whole sign-off run 006 passes every check
but two, which stand in `signoff/pending` with their figures: the static
drop at the PQ tables on the south edge (6.9% and 6.1% against 3%), and the
figures record in `runs/signoff.csv`, which needs a whole run with
`--record`. The project's own checks pass where they were run: the
four-state check on the RTL, the scan shift through all eight chains and the
gated flip-flop and SLVT shares on the placed design (run 002), and the power
ratios on the routed design of run 004b. They have not yet been run on the
layout of run 006, and neither has the project's own clock report.

The RTL is frozen at commit 2ac1aa1. Later RTL changes need a reason from a
report, a review or a failing test. With the RTL frozen, CI also runs
coverage (99.2% of lines, 97.9% of branches). The core area that 54%
starting utilization gives is 23,401 um2 (187.6 x 124.7 um) in a die of
24,753 um2.

The specification is [doc/specification.rst](doc/specification.rst), the
port and register behaviour is in [doc/interface.rst](doc/interface.rst), the
integration notes in [doc/integration.rst](doc/integration.rst), and the
review findings with their tests in
[doc/design_review.rst](doc/design_review.rst).

## Building and testing

The test command, which CI runs through `.ci/run`:

    make test

It runs the model's self-check, the four-state check after reset, the
sign-off command on the lock, the design description, the bench (twelve runs
against the reference model's cases), coverage and the mutants, then the flow through global placement with its checks:
unconstrained endpoints, constraints that match nothing, macro legality,
supply connections, equivalence of the placed netlist with the RTL, the early
sign-off of constraints and taps, and the floorplan and scan targets.

`make` builds the block through detailed placement and its picture, and
`make signoff` rebuilds it from a clean build to the GDS, runs the whole
sign-off and then the project's own checks.

Required tools: the machine's `signoff` command (the project's sign-off),
Verilator, OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform
(`FLOW_HOME`), Python 3 with NumPy, and the team's synthesis, layout,
simulation and equivalence tools, whose versions and roles are listed in
[tools/README.rst](tools/README.rst).

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | The RTL, one module per file; `tmo.v` is the top |
| `macros/` | Simulation models of the five SRAM macro types |
| `tb/` | The self-checking top-level testbench |
| `model/` | The bit-exact reference model and the case generator |
| `tests/cases/` | Generated test frames and expected raster |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | Floorplan, pins, macros, power grid, scan and layout scripts |
| `tools/` | Everything specific to the team's tools |
| `scripts/` | The project's own checks |
| `signoff/` | Sign-off configuration, locked limits and open items |
| `doc/` | Specification, interface, integration notes and design review |
| `runs/` | Run table and run records |
