# Zugspitze-TMO

Zugspitze-TMO (`tmo`) is the HDR tone-mapping output formatter of a TV and
set-top video decoder. It reads the decoder's losslessly compressed reference
frames (10-bit PQ, BT.2020, 4:2:0, 8x4 tiles) over one 128-bit AXI4 master,
tone-maps them with a curve built from the previous frame's histogram, and
writes SDR raster (BT.709, RGB 10:10:10:2) back over the same master at one
pixel per cycle of a 1.1 GHz core clock. It is one flat ASAP7 block with eight
SRAM macros, and the SoC places two instances of it, one per display output.

![Routed tmo block, run 018](runs/018-final-layout.png)

## Targets and results

The table gives each target of the statement of work against its measured
figure. The figures come from run 018, `make signoff RECORD=1` from a clean
checkout of commit e13c0fc, which rebuilt the block from the RTL to the GDS
and the hand-off views, ran the whole sign-off and then the project's own
checks. Run 019, `make signoff RELEASE=1` from a clean checkout of commit
0be1631, rebuilt the same final database (sha256 bc24bab2213d721c) and gave
every figure again. The records are in `runs/`.

| Target | Limit | Measured | Run, commit |
| --- | --- | --- | --- |
| Setup at SS 0.63 V 100 C, 5% OCV, 909 ps | slack at least 0 | +23.9 ps | 018, e13c0fc |
| Hold at FF, both modes | slack at least 0 | +2.6 ps | 018, e13c0fc |
| Throughput, workload run of the bench | at least 990 pixels per 1000 cycles | 1000 | 018, e13c0fc |
| Standard cells | about 50,000 | 48,496 at synthesis (3 lanes) | 018, e13c0fc |
| Outline | 3:2 at 54% starting utilization, die at most 24,760 um2 | die 191.7 x 129.1 um (24,745 um2), core 187.6 x 124.7 um, 61.8% after repair | 018, e13c0fc |
| SLVT share | at most 28% of cells | 4.9% | 018, e13c0fc |
| Flip-flops behind clock gates | at least 90% | 98.7% | 018, e13c0fc |
| Clock-path transition at SS | at most 80 ps (specification, section 9.8) | 67.3 ps, at every pin of the tree in both modes | 018, e13c0fc |
| Port registers against the mean clock arrival | within 30 ps | 17.5 ps at SS | 018, e13c0fc |
| Static IR drop | at most 3% per rail | 2.63% VDD, 2.33% VSS | 018, e13c0fc |
| Idle power, TT | at most 15% of full load | 12.6% (1.33 of 10.53 mW) | 018, e13c0fc |
| Half-load power, TT | at most 60% of full load | 46.9% (4.93 of 10.53 mW) | 018, e13c0fc |
| Router and DRC markers, LVS | none | 0, 0, LVS pass | 018, e13c0fc |
| Hand-off views against the flat block | within 10 ps at every port | all 612 ports within 3.7 ps at SS, 3.3 ps at TT, 2.8 ps at FF | 018, e13c0fc |
| Block sign-off | SIGNOFF PASS | SIGNOFF PASS under the release bars, and every own check passed | 019, 0be1631 |

Power ratios are standard-cell power from gate-level activity of the bench
runs on the routed netlist with extracted parasitics. SRAM power rests on
typical-only views and 5 mW per macro, so it is an estimate.

## Status

Release 1.1 is commit 0be1631 (run 019). Its release run, `make signoff
RELEASE=1` from a clean checkout of that commit with an empty build folder,
gave SIGNOFF PASS for `tmo` with no open item allowed, found every figure of
the record of run 018 again, and passed every own check, so `make signoff`
ended without an error. `signoff/pending` is empty, and no sign-off item is
open. The README of commit 0be1631 was written before that run and still
calls it not made; its pending list and its list of weaknesses are the ones
below.

Release 1.0 is commit 667ca94 (run 014). Its pending list was empty,
although the check of the hand-off views failed in run 014 and `make
signoff` ended with an error.

Since release 1.0 three items were closed:

- The hand-off timing models now time each input of a gate alone, as
  sign-off does, and the views agree with the flat block within 3.7 ps at
  every port and corner (run 016). In release 1.0 three outputs were up to
  15.7 ps pessimistic in hold.
- The hold repair pads only the endpoints that miss its margin, and the SRAM
  clocks leave the tree one level above the register leaves. Hold buffers
  fell from 2,690 to 894 and setup slack rose from +13.9 to +23.9 ps, while
  hold slack fell from +7.8 to +2.6 ps (runs 015 and 018).
- Five cases give every radix-4 digit in every Booth row of the matrix
  multipliers, the model's check counts them, and mutant 18 is caught
  (run 017).

The RTL is frozen at commit 83406cf, whose port gate enables were the last
change (run 011). What the checks leave out, and the weaknesses that are
known, are listed below.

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
- The stage 1 gate of `tmo_pq` stays open while a frame waits for a table
  update. This meets the specification's rule but clocks a stage that takes
  no data.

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
gate checks over every bench run, then the flow through global placement with
its checks: unconstrained endpoints, constraints that match nothing, macro
legality, supply connections, equivalence of the placed netlist with the RTL,
the early sign-off of constraints and taps, and the floorplan and scan
targets.

`make` builds the block through detailed placement and its picture.
`make signoff` rebuilds it from a clean build to the GDS and the hand-off
views, runs the whole sign-off and then the project's own checks: the clock
report, the four-state check, the clock gate checks, the scan flush, the
gated flip-flop and SLVT shares, the power ratios and the check of the
hand-off views. `RECORD=1` writes the run's figures to `runs/signoff.csv`,
and `RELEASE=1` holds the run to the release bars. `make handoff` alone
builds the views into `build/handoff/`, `make power` the three power
results, and `make hold-causes` counts the hold buffers by the timing of the
paths that they delay.

Required tools:

- the machine's `signoff` command, which is the project's sign-off,
- Verilator, OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform
  (`FLOW_HOME`),
- Python 3 with NumPy,
- the team's synthesis, layout, simulation and equivalence tools, whose
  versions and roles are listed in [tools/README.rst](tools/README.rst).

## Hand-off

`make handoff` writes the GDS, the LEF abstract, the Liberty timing model at
SS, TT and FF, the routed netlist with and without physical cells, the SPEF of
each corner and the SDC of both modes with plain port delays. The LEF,
Liberty and SDC are committed in `handoff/`, and the sign-off's rebuilt check
holds them equal to the views of each run. The GDS, netlists and SPEF are
built, never committed. [doc/integration.rst](doc/integration.rst) says how
each view is made and what the SoC must provide.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | The RTL, one module per file; `tmo.v` is the top |
| `macros/` | Simulation models of the five SRAM macro types |
| `tb/` | The self-checking top-level testbench and the clock gate checks |
| `model/` | The bit-exact reference model and the case generator |
| `tests/cases/` | Generated test frames and expected raster |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | Floorplan, pins, macros, power grid, scan, clock tree and layout scripts |
| `tools/` | Everything specific to the team's tools |
| `scripts/` | The project's own checks and the hand-off scripts |
| `handoff/` | LEF, Liberty and SDC views generated by `make handoff` |
| `signoff/` | Sign-off configuration, locked limits and open items |
| `doc/` | Specification, interface, integration notes and design review |
| `runs/` | Run table, figures record and run records |
