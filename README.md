# Zugspitze-TMO

Zugspitze-TMO (`tmo`) is the HDR tone-mapping output formatter of a TV and
set-top video decoder. It reads the decoder's losslessly compressed reference
frames (10-bit PQ, BT.2020, 4:2:0, 8x4 tiles) over one 128-bit AXI4 master,
tone-maps them with a curve built from the previous frame's histogram, and
writes SDR raster (BT.709, RGB 10:10:10:2) back over the same master at one
pixel per cycle of a 1.1 GHz core clock. It is one flat ASAP7 block with eight
SRAM macros.

![Routed tmo block, run 008](runs/008-final-layout.png)

## Targets and results

The table gives each target of the statement of work against its latest
measured figure, with the run that produced it (records in `runs/`). The
layout figures come from run 008, `make signoff` from a clean build on the
RTL of commit 2ac1aa1 and the supply grid of commit 6c99f2d.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Setup at SS 0.63 V 100 C, 5% OCV, 909 ps | slack at least 0 | +13.7 ps | 008 |
| Hold at FF | slack at least 0 | +6.4 ps | 008 |
| Throughput | at least 990 pixels per 1000 cycles | 1000 | bench workload |
| Standard cells | about 50,000 | 48,564 at synthesis (3 lanes) | 001, 006 |
| Outline | 3:2 at 54% starting utilization | core 187.6 x 124.7 um, die 191.7 x 129.1 um; 64.5% after the tree and repair | 008 |
| SLVT share | at most 28% of cells | 6.4% | 008 |
| Flip-flops behind clock gates | at least 90% | 98.7% | 008 |
| Control outputs after reset | never unknown | known in every cycle | 002 |
| Static IR drop | at most 3% per rail | 2.63% VDD, 2.33% VSS | 008 |
| Idle power, TT | at most 15% of full load | 14.5% | 008 |
| Half-load power, TT | at most 60% of full load | 48.3% | 008 |
| Router and DRC markers, LVS | none | 0, 0, LVS pass | 008 |
| Block sign-off | SIGNOFF PASS | 27 checks pass; the figures record is open, and two stale drop rows of `signoff/pending` (now removed) failed the verdict | 008 |

Power ratios are standard-cell power from gate-level activity of the bench
runs on the routed netlist; SRAM power rests on typical-only views and is an
estimate.

## Status

The block is not signed off. In run 008 every check of the layout passed,
the drop among them; the verdict failed on two rows of `signoff/pending`
under which nothing failed any more, which are now removed. The figures
record in `runs/signoff.csv` is open and needs a whole run with `--record`.
The project's own checks passed on the run-008 layout: four-state outputs
after reset, the scan flush of all eight chains, gated flip-flop and SLVT
shares, the power ratios and the clock report.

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
