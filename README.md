# Zugspitze-TMO

Zugspitze-TMO (`tmo`) is the HDR tone-mapping output formatter of a TV and
set-top video decoder. It reads the decoder's losslessly compressed reference
frames (10-bit PQ, BT.2020, 4:2:0, 8x4 tiles) over one 128-bit AXI4 master,
tone-maps them with a curve built from the previous frame's histogram, and
writes SDR raster (BT.709, RGB 10:10:10:2) back over the same master at one
pixel per cycle of a 1.1 GHz core clock. It is one flat ASAP7 block with eight
SRAM macros.

![Placed tmo block](doc/images/tmo_placed.png)

## Targets and results

The table gives each target of the statement of work against its latest
measured figure, with the run that produced it (records in `runs/`). The
figures come from commit 85abfc2 (placement) and b5d913e (bench and CI).

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Core clock at SS 0.63 V 100 C, 5% OCV | 909 ps | WNS -0.6 ps, TNS -0.6 ps, placed, ideal clocks | 003c |
| Hold at FF | 0 ps slack | not measured yet (no clock tree) | |
| Throughput | at least 990 pixels per 1000 cycles | 1000 | bench workload |
| Standard cells | about 50,000 | 48,356 at synthesis (3 lanes) | 001 |
| Outline | 3:2 at 54% starting utilization | 187.2 x 124.5 um core, 54.2% | 003c |
| SLVT share | at most 28% of cells | 4.3% | 002, 003c |
| Flip-flops behind clock gates | at least 90% | 98.7% (15,825 of 16,028) | 002 |
| Control outputs after reset | never unknown | known in every cycle | 002 |
| Static IR drop | at most 3% per rail | not measured yet | |
| Idle power | at most 15% of full load | not measured yet | |
| Half-load power | at most 60% of full load | not measured yet | |
| Block sign-off | SIGNOFF PASS | not run yet: CI runs lock, design, bench, mutants and the early check | |

## Status

The RTL, the reference model, the testbench (twelve runs, all passing) and
the flow through detailed placement are complete at full size. The design is
not signed off: clock tree synthesis, routing, the GDS, the power runs and
the whole sign-off run are still open, and so is coverage. Every open item
will be listed in `signoff/pending` once the whole sign-off run has been made.

The specification is [doc/specification.rst](doc/specification.rst), the
port and register behaviour is in [doc/interface.rst](doc/interface.rst), the
integration notes in [doc/integration.rst](doc/integration.rst), and the
review findings with their tests in
[doc/design_review.rst](doc/design_review.rst).

## Building and testing

The test command, which CI runs through `.ci/run`:

    make test

It runs the model's self-check, the sign-off command on the lock, the design
description, the bench (twelve runs against the reference model's cases) and
the mutants, then the flow through global placement with its checks:
unconstrained endpoints, constraints that match nothing, macro legality,
supply connections, equivalence of the placed netlist with the RTL, the early
sign-off of constraints and taps, and the floorplan and scan targets.

`make` builds the block through detailed placement and its picture.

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
