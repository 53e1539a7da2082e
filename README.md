# Zugspitze-TMO

Zugspitze-TMO (`tmo`) is the HDR tone-mapping output formatter of a TV and
set-top video decoder. It reads the decoder's losslessly compressed reference
frames (10-bit PQ, BT.2020, 4:2:0, 8x4 tiles) over one 128-bit AXI4 master,
tone-maps them with a curve built from the previous frame's histogram, and
writes SDR raster (BT.709, RGB 10:10:10:2) back over the same master at one
pixel per cycle of a 1.1 GHz core clock. It is one flat ASAP7 block with eight
SRAM macros, and the SoC places two instances of it, one per display output.

![Routed tmo block with the stage 1 gate ECO, run 020](runs/020-final-layout.png)

## Targets and results

The table gives each target of the statement of work against its measured
figure on the shipped layout, which is the routed layout of release 1.1 with
the stage 1 gate ECO applied. The figures come from run 020, `make signoff
RECORD=1` from a clean checkout of commit 94b4c52, which rebuilt the block
from the RTL to the GDS, applied the ECO, built the hand-off views from it,
signed off both layouts (configurations `tmo` and `tmo-eco`) and ran the
project's own checks on both. Run 021, `make signoff RELEASE=1` from a clean
checkout of commit 389e4b4, rebuilt the same databases (sha256
bc24bab2213d721c for release 1.1 and ebf8289ff02e6321 for the ECO) and gave
every figure again. The records are in `runs/`.

| Target | Limit | Measured | Run, commit |
| --- | --- | --- | --- |
| Setup at SS 0.63 V 100 C, 5% OCV, 909 ps, both modes | slack at least 0 | +23.9 ps | 020, 94b4c52 |
| Hold at FF, both modes | slack at least 0 | +2.6 ps | 020, 94b4c52 |
| Throughput, workload run of the bench | at least 990 pixels per 1000 cycles | 1000 | 020, 94b4c52 |
| Standard cells | about 50,000 | 48,496 at synthesis (3 lanes) | 020, 94b4c52 |
| Outline | 3:2 at 54% starting utilization, die at most 24,760 um2 | die 191.7 x 129.1 um (24,745 um2), core 187.6 x 124.7 um, 61.8% after repair | 020, 94b4c52 |
| SLVT share | at most 28% of cells | 4.9% | 020, 94b4c52 |
| Flip-flops behind clock gates | at least 90% | 98.7% | 020, 94b4c52 |
| Clock-path transition at SS | at most 80 ps (specification, section 9.8) | 67.3 ps, at every pin of the tree in both modes | 020, 94b4c52 |
| Port registers against the mean clock arrival | within 30 ps | 17.5 ps at SS | 020, 94b4c52 |
| Static IR drop | at most 3% per rail | 2.63% VDD, 2.33% VSS | 020, 94b4c52 |
| Idle power, TT | at most 15% of full load | 12.6% (1.33 of 10.53 mW) | 020, 94b4c52 |
| Half-load power, TT | at most 60% of full load | 46.9% (4.93 of 10.53 mW) | 020, 94b4c52 |
| Router and DRC markers, LVS | none | 0, 0, LVS pass | 020, 94b4c52 |
| Hand-off views against the flat block | within 10 ps at every port | all 612 ports within 3.7 ps at SS, 3.3 ps at TT, 2.8 ps at FF | 020, 94b4c52 |
| ECO: stage 1 edges of `tmo_pq` in the wait for a table update, tables run | 0 | 0 in 15,903 cycles of waiting (15,903 before) | 020, 94b4c52 |
| ECO: cells added, removed, resized, moved | none needed | 0, 0, 0, 0 | 020, 94b4c52 |
| ECO: nets rerouted | the 2 nets whose pins change | 2 | 020, 94b4c52 |
| ECO: frozen ports, pins, pin order, outline, clock tree, placement | unchanged from release 1.1 | 0 changes | 020, 94b4c52 |
| ECO: standard-cell power of the wait, TT | no limit, given before and after | 3.269 mW (3.329 before, -1.8%) | `make power-eco-table` on the databases of 020, 1dbffae |
| Block sign-off, both layouts | SIGNOFF PASS | SIGNOFF PASS under the release bars for `tmo` and `tmo-eco`, and every own check passed on both | 021, 389e4b4 |

Power ratios are standard-cell power from gate-level activity of the bench
runs on the routed netlist with extracted parasitics. SRAM power rests on
typical-only views and 5 mW per macro, so it is an estimate. The power of the
wait comes from `make power-eco-table` on databases equal to those of run
020, made at commit 1dbffae.

## Status

Release 1.2 is commit 389e4b4 (run 021). It ships the block of release 1.1
with one functional ECO: the stage 1 clock gate of `tmo_pq` is enabled by
`enter`, so it stays closed while a first pixel waits for a table update or
a register access. The RTL and the layout scripts of release 1.1 are
unchanged, and `make` still rebuilds its final database. The ECO is the
patch `eco/stage_1_gate.patch`, which `make` applies to copies of `rtl/` and
`tb/`, and the script `eco/stage_1_gate.tcl` on the routed database. It moves
one input of the gate's enable OR to the existing `enter` net and reroutes
two nets (run 020). The release run, `make signoff RELEASE=1` from a clean
checkout of commit 389e4b4 with an empty build folder, gave SIGNOFF PASS for
both configurations with no open item allowed, found every figure of the
record of run 020 again, and passed every own check on both layouts (run
021). `signoff/pending` is empty, and no sign-off item is open. The README
of commit 389e4b4 was written before that run and still names release 1.1.

Release 1.1 is commit 0be1631 (run 019), and release 1.0 is commit 667ca94
(run 014).

Since release 1.1 one item was closed. The stage 1 gate of `tmo_pq` stayed
open while a frame waited for a table update, and clocked a stage that takes
no data for 15,903 cycles of the tables run. It is now closed in the wait,
and the clock gate checks fail where it opens (run 020).

What the checks leave out, and the weaknesses that are known, are listed
below.

- The DRC deck of the sign-off ran on 52 of the die's 260 windows.
- Timing and power through the SRAMs rest on typical-only views, and the
  drop on an assumed bump map (a bump every 50 um on each net). The block
  takes 2.7% of the 3% drop limit and measured 2.63%.
- Mutants 21, 92 and 95 survive in the sign-off count. The clock gate checks
  fail all three, but only in copies of the RTL made by hand (run 012).
  Mutant 21 shows at the ports from one random start state (seed 6 of the
  core reset run), which the bench does not use (run 017).
- Of the 894 hold buffers, 738 delay input ports, whose minimum input delay
  is 0 by the specification. Thirty-six sit on register paths between two
  clock gates, which the tree does not put on shared branches (run 015).
- Hold slack at FF is +2.6 ps.
- The extended clock gate check was seen to fail on the unpatched RTL once,
  in a run made by hand (run 020). `make` does not repeat that run.
- The hand-off timing models were written with the router's joint-input
  setting off, which was compared with the flat block but not with the
  cells' own behaviour.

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
against the reference model's cases), coverage and the mutants, the clock
gate checks over every bench run, the ECO's patch with the bench and the
clock gate checks on the patched copy, then the flow through global placement with
its checks: unconstrained endpoints, constraints that match nothing, macro
legality, supply connections, equivalence of the placed netlist with the RTL,
the early sign-off of constraints and taps, and the floorplan and scan
targets.

`make` builds the block through detailed placement and its picture.
`make eco` applies the ECO to the final layout and writes its database, DEF,
GDS, netlist and picture under `build/eco/`, with the patched RTL
synthesized alone as the reference of its equivalence check.
`make signoff` rebuilds the block from a clean build to the GDS, applies the
ECO, builds the hand-off views from it, and runs the whole sign-off of both
layouts (`signoff/tmo.toml` and `signoff/tmo_eco.toml`) beside the project's
own checks on both: the clock report, the four-state check, the clock gate
checks, the scan flush, the gated flip-flop and SLVT shares, the power ratios
and the check of the hand-off views. `RECORD=1` writes the run's figures to
`runs/signoff.csv`, and `RELEASE=1` holds the run to the release bars. `make
handoff` alone builds the views of the ECO layout into `build/handoff/`, `make
power` the three power results, `make power-eco-table` the power of both
layouts with the tables run and its wait, `make eco-timing` the timing of the
changed gate enable, and `make hold-causes` counts the hold buffers by the
timing of the paths that they delay.

Required tools:

- the machine's `signoff` command, which is the project's sign-off,
- Verilator, OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform
  (`FLOW_HOME`),
- Python 3 with NumPy,
- the team's synthesis, layout, simulation and equivalence tools, whose
  versions and roles are listed in [tools/README.rst](tools/README.rst).

## Hand-off

`make handoff` writes, from the ECO layout, the GDS, the LEF abstract, the Liberty timing model at
SS, TT and FF, the routed netlist with and without physical cells, the SPEF of
each corner and the SDC of both modes with plain port delays. The LEF,
Liberty and SDC are committed in `handoff/`, and the rebuilt check of
`signoff/tmo_eco.toml` holds them equal to the views of each run. The GDS, netlists and SPEF are
built, never committed. [doc/integration.rst](doc/integration.rst) says how
each view is made and what the SoC must provide.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | The RTL, one module per file; `tmo.v` is the top |
| `macros/` | Simulation models of the five SRAM macro types |
| `tb/` | The self-checking top-level testbench and the clock gate checks |
| `eco/` | The ECO's RTL and testbench patch, its layout script and its timing report |
| `model/` | The bit-exact reference model and the case generator |
| `tests/cases/` | Generated test frames and expected raster |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | Floorplan, pins, macros, power grid, scan, clock tree and layout scripts |
| `tools/` | Everything specific to the team's tools |
| `scripts/` | The project's own checks and the hand-off scripts |
| `handoff/` | LEF, Liberty and SDC views generated by `make handoff` |
| `signoff/` | Sign-off configurations of both layouts, locked limits and open items |
| `doc/` | Specification, interface, integration notes and design review |
| `runs/` | Run table, figures record and run records |
