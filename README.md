# Zugspitze-TMO

Zugspitze-TMO (`tmo`) is the HDR tone-mapping output formatter of a TV and
set-top video decoder. It reads the decoder's losslessly compressed reference
frames (10-bit PQ, BT.2020, 4:2:0, 8x4 tiles) over one 128-bit AXI4 master,
tone-maps them with a curve built from the previous frame's histogram, and
writes SDR raster (BT.709, RGB 10:10:10:2) back over the same master at one
pixel per cycle of the core clock. It is one flat ASAP7 block with eight SRAM
macros, and the SoC places two instances of it, one per display output. It
comes in two speed grades with the same function, outline and pins: 1.1 GHz
for 4K120, and 1.2 GHz (`tmo-1g2`) for the premium part's 4K144 panels. A
compact outline of the 1.1 GHz block (`tmo-compact`), 16.5% smaller, serves
a set-top SoC with one display output, with the same pins in the same order
on every edge. A fourth layout (`tmo-lp`) puts a clock gate on every SRAM
clock pin of the 1.1 GHz block, so that each SRAM is clocked only for its
accesses, and replaces it in the same slot with 21% less block power.

![Routed 1.1 GHz tmo block, run 045](runs/045-final-layout.png)

## Targets and results

The table gives each target of the statement of work against its measured
figure on each layout. Every figure comes from run 045, `make signoff
RECORD=1` from a clean checkout of commit f2bfe7c, which rebuilt the four
layouts from the RTL to the GDS, signed off all four and ran the project's
own checks on them. The 1.1 GHz block (`tmo`) is the flow's layout of the
RTL on release 1.1's die with release 1.2's pins. The compact's limits are
those of the 1.1 GHz block, with 65% starting utilization and a die of at
most 20,670 um2. The records are in `runs/`.

| Target | Limit, 1.1 GHz / 1.2 GHz | 1.1 GHz block | 1.2 GHz grade | Compact | Gated SRAM clocks |
| --- | --- | --- | --- | --- | --- |
| Setup at SS 0.63 V 100 C, 5% OCV, both modes | slack at least 0 at 909 / 833 ps | +20.4 ps | +20.3 ps | +42.8 ps at 909 ps | +17.4 ps at 909 ps |
| Hold at FF, both modes | slack at least 0 | +3.4 ps, after a hold repair on the routed database | +0.5 ps | +5.4 ps, after a hold repair on the routed database | +3.8 ps |
| Throughput, workload run of the bench | at least 990 / 997 pixels per 1000 cycles | 1000 | 1000 | 1000 | 1000 |
| Standard cells | about 50,000 | 48,415 at synthesis (3 lanes) | 48,647 at synthesis | 48,415 at synthesis (the 1.1 GHz block's netlist) | 48,397 at synthesis (with nine SRAM gates) |
| Outline | 3:2 at 54% starting utilization, die at most 24,760 um2 | die 191.658 x 129.112 um (24,745 um2), 53.6% at synthesis, 61.8% after repair | the same die, core and pins, 61.8% after repair | 3:2 at 65% (64.5% at synthesis), die 174.8 x 118.2 um (20,661 um2, at most 20,670), 74.6% after repair | the 1.1 GHz block's die, core and pins, 61.9% after repair |
| SLVT share | at most 28% of cells | 4.4% | 6.4% | 8.5% | 4.5% |
| Flip-flops behind clock gates | at least 90% | 98.7% | 98.7% | 98.7% | 98.7% |
| Clock-path transition at SS | at most 80 ps (specification, section 9.8) | 63.2 ps at every pin of the tree in both modes (40.6 ps in sign-off) | 65.8 ps (42.5 ps) | 65.0 ps (42.5 ps) | 59.6 ps, SRAM gates and pins included (44.7 ps) |
| Port registers against the mean clock arrival | within 30 ps | 12.2 ps at SS | 19.7 ps at SS | 11.5 ps at SS | 28.8 ps at SS |
| Static IR drop, per rail | at most 3%, and the block's share: 2.70% / 2.67% | 2.62% VDD, 2.33% VSS | 2.62% VDD, 2.35% VSS | 2.62% VDD, 2.18% VSS (share 2.70%) | 2.15% VDD, 1.90% VSS (share 2.70%) |
| Idle power, TT | at most 15% of full load | 12.1% (1.263 of 10.461 mW) | 12.2% (1.399 of 11.483 mW) | 13.3% (1.417 of 10.661 mW) | 10.1% (1.045 of 10.330 mW) |
| Half-load power, TT | at most 60% of full load | 46.5% (4.863 of 10.461 mW) | 46.7% (5.360 of 11.483 mW) | 47.4% (5.054 of 10.661 mW) | 45.4% (4.686 of 10.330 mW) |
| Router and DRC markers, LVS | none | 0, 0, LVS pass | 0, 0, LVS pass | 0, 0, LVS pass | 0, 0, LVS pass |
| Hand-off views against the flat block | within 10 ps at every port | all 612 ports within 2.8 ps at SS, 2.6 ps at TT, 2.1 ps at FF | within 7.1 ps at SS, 5.4 ps at TT, 3.9 ps at FF | within 3.4 ps at SS, 3.5 ps at TT, 2.9 ps at FF | within 4.2 ps at SS, 3.8 ps at TT, 3.1 ps at FF |
| Drop-in: ports, pins, pin order, outline of release 1.2 | unchanged | the die of release 1.1 and every pin from release 1.2's abstract; all 616 pins of the new abstract equal | 0 changes against the 1.1 GHz block; all 616 pins of the abstract equal, supply pins included | ports and pin order of the 1.1 GHz block kept (frozen check); pins on the same edges, 384 north, 97 south, 133 west | 0 changes against the 1.1 GHz block; all 616 pins of the abstract equal, supply pins included |
| Frame budget at 4K144 (specification, section 13.4) | 8,294,400 pixels, the build and the first segment in 8,333,333 cycles | | about 4,250 cycles to spare at 997 | | |
| Whole-block power of the workload, TT (sign-off `power_mw`: standard cells, SRAM views, 5 mW a SRAM of drop load) | at most 63.0 mW for the gated SRAM clocks | 77.90 mW | 85.33 mW | 78.11 mW | 61.25 mW |
| Standard-cell power at full load against release 1.2 | within 2% of 10.528 mW for the gated SRAM clocks | 10.461 mW | 11.483 mW | 10.661 mW | 10.330 mW (-1.9%); SRAM gates and buffers 0.175 mW (0.262 mW for the 1.1 GHz block's buffers) |
| SRAM clock edges in the idle run after the reset initialisation | none for the gated SRAM clocks | every cycle on all nine pins | every cycle | every cycle | 0 |
| Block power, standard cells and SRAM views, at full, half and idle load and in core reset, TT | given before and after | 38.14, 32.53, 28.93, 60.57 mW | | | 21.48, 9.98, 2.08, 33.68 mW |
| Block sign-off | SIGNOFF PASS | SIGNOFF PASS (29 passed) and every own check passed | SIGNOFF PASS (30 passed) and every own check passed | SIGNOFF PASS (30 passed) and every own check passed | SIGNOFF PASS (30 passed) and every own check passed |

Power ratios are standard-cell power from gate-level activity of the bench
runs on the routed netlist with extracted parasitics, each grade at its own
clock. SRAM power rests on typical-only views and 5 mW per macro (5.5 mW at
1.2 GHz), so it and the drop are estimates. The block's share of the drop is
what the SoC grid leaves of 3% at each grade's load (specification, section
13.5), and `make power-grades` holds every layout to it.

Against the 1.1 GHz block, the compact saves 16.5% of the die (20,661.4
against 24,745.3 um2) and 5.0% of the routed signal wire (285,960 against
301,117 um), and its standard cells draw 1.9% more at full load (10.661
against 10.461 mW), with the SLVT share at 8.5% against 4.4%.

## Status

The layouts of main are those of commit f2bfe7c, signed off in run 045;
later commits change only documents, probes and run records. No release
has been made of them. In the RTL of every layout:

- The register request fields of `tmo_regport` (`xfer_we`, `xfer_addr`,
  `xfer_wdata`) have no reset, and their clock gate is closed in reset, so
  an access that the core copies while a register reset takes effect is
  performed as issued (specification, sections 8.1 and 8.2).
- The histogram bin count saturates at 2^24 - 1 (specification, section
  4.3), and the model with it.
- The stage 1 clock gate of `tmo_pq` is enabled only in a cycle in which a
  pixel enters (specification, section 11.1).

`make test` runs a unit test of each of the first two (run 043). The 1.1
GHz block and the compact get a hold repair on the routed database with
the flow's margin.

The record run, `make signoff RECORD=1` from a clean checkout of commit
f2bfe7c, rebuilt the four layouts with the sha256 of the working build
(1.1 GHz block 6ec7689214905af4, grade fca22c610f3ef87f, compact 3a1a7e4e349bbf24,
gated SRAM clocks c4235f2b5e3d0270), held the committed views equal to
those it built, gave SIGNOFF PASS for all four configurations, passed
every own check on all four layouts and held each drop to its share, in
1 hour 16 minutes (run 045).

The releases are given below. Each release run was `make signoff
RELEASE=1` from a clean checkout with an empty build folder, and each
README was written before its release run.

| Release | Commit | Release run | Adds |
| --- | --- | --- | --- |
| 1.0 | 667ca94 | run 014 | The 1.1 GHz block |
| 1.1 | 0be1631 | run 019 | SRAMs clocked one tree level ahead of the registers, hold repair of missed ends only, hand-off views checked against the flat block, the Booth cases |
| 1.2 | 389e4b4 | run 021 | The stage 1 gate of `tmo_pq` enabled by `enter`, as a patch and a metal ECO on release 1.1's routed database |
| 1.3 | feb9929 | run 026 | The 1.2 GHz grade (`grade_1g2/`) |
| 1.4 | ad10bbb | run 031 | The compact outline (`compact/`) |
| 1.5 | e52d18b | run 036 | The gated SRAM clocks (`lp/`) |

The bench is exact in four states (run 037): every compare of an output
with the model or an expected value uses `!==` or `===` after a known check
of its own, and the handshake and control outputs are held known at every
strobe from the release of the first reset on. Its known check of
`m_axi_araddr` is open (listed below), so every run of the four-state bench
ends with it open and no release is made from this bench. The core reset
run ends with an idle core reset after a case with a committed matrix and
an odd number of staging segments, which kills mutant 21 in the sign-off
draw (runs 039 and 040). The both-resets run ends with a scan shift, in
which the clock gate checks hold every register clock gate, and in
`tmo-lp` every SRAM clock pin, to an edge at every clock (run 038).

`tb/pending` holds that one open item, a check of the project's own. No
sign-off item is open.

What the checks leave out, and the weaknesses that are known, are listed
below.

- The DRC deck of the sign-off ran on 52 of the die's 260 windows.
- Timing and power through the SRAMs rest on typical-only views, and the
  drop on an assumed bump map (a bump every 50 um on each net).
- Hold slack at FF is +3.4 ps in the 1.1 GHz block, +0.5 ps in the
  1.2 GHz grade, +5.4 ps in the compact and +3.8 ps with gated SRAM clocks
  (run 045). The 1.2 GHz grade's margin is the smallest, and it has no hold
  repair on the routed database. The flow repairs hold with 5 ps of margin on its own estimate,
  which sign-off's extraction reads lower on some input paths (runs 024 and
  044).
- The register crossing test puts delays on the three request field buses
  only, not on the request, acknowledge, busy or read data, and no step
  lands the register reset after the acknowledge has reached the port. The
  histogram test preloads bins near the limit rather than streaming 2^24
  pixels through the RTL. Both run in the four-state simulator only, not in
  sign-off's bench (run 043).
- The register access times of the interface document, section 5.1 (6
  `clk_reg` cycles, 7 for a PQ table access), were simulated at both core
  clock periods over random phases (run 046). A synchronizer that resolves
  a cycle late was not simulated, so its 6 to 8 and 7 to 9 cycles rest on
  reasoning.
- Mutants 92 and 95 survive in the sign-off count. They change no output,
  and the clock gate checks fail both, but only in copies of the RTL made
  by hand (run 012). Mutant 21 is caught (runs 039 and 040) by the
  matrix and the staging buffer pointer that the units behind the coarse
  gates would keep through an idle core reset. Only the core reset run
  plays a frame with an odd number of segments, without stalls or register
  traffic (run 040).
- The stage 1 gate rule of the clock gate checks was seen to fail on the
  RTL without the change once, in a run made by hand (run 020). `make`
  does not repeat that run.
- The hand-off timing models were written with the router's joint-input
  setting off, which was compared with the flat block but not with the
  cells' own behaviour.
- Every layout but `tmo-lp` has a VDD drop of 2.62%, within its share by
  0.35 mV (1.2 GHz grade) to 0.6 mV, on the assumed bump rule (run 045).
- The gated SRAM clocks' port registers are 28.8 ps from the mean clock
  arrival at SS, 1.2 ps inside the limit, and their standard cells draw
  1.9% less than release 1.2's at full load, inside the 2% band (run 045).
- In the gated SRAM clocks' draw, control mutants 92 (the `~rst_n` term of a
  header landing gate) and 95 (`fetch_busy` held at 1 in `front_busy`)
  survive the sign-off bench, which does not run the clock gate checks. A
  trial with the clock gate checks in the sign-off bench's file list failed
  sign-off's design check, which allows a bench no reference inside the
  design (516 places), so they stay in `make lp-gate-checks`.
- `m_axi_araddr` is unknown with `m_axi_arvalid` at 0 from the first core
  strobe after the initial reset until the second read request (10,888
  strobes in the workload run, 40,737 in the idle run), in every
  configuration's RTL. The request slots load in reset from address
  registers without a reset, and on the netlists of run 037 also from the
  header cache's read data. The known check stays open in `tb/pending` (run 037), so no
  release is made from this bench. The two-state bench of sign-off can't
  see unknown values.
- The clock gate checks, the SRAM pins' and the shift rule included, run
  on RTL with the kit's clock gate model, not on a netlist. The shift step
  keeps `clk_core` at its functional period rather than the 200 MHz of
  mode `shift`, holds `scan_in` at 0 and is entered from an idle block.
  Both resets follow it, because on the netlist the register port's
  handshake carries chain data in shift and its model judges the port
  again only after a register reset. A register request left in shifted
  state and taken after a core reset alone was not built (run 038).
- Sign-off allows twelve bench runs and the bench has twelve, so the shift
  and the idle core resets around the odd case are last steps of the
  both-resets and core reset runs rather than runs of their own.
- An instance held in core reset draws 33.7 mW even with gated SRAM
  clocks, because the reset forces every register clock gate open, against
  2.1 mW enabled and idle (run 045).
- The frame budget at 4K144 takes the descriptor and first-segment overhead
  from the specification, since the bench prints neither it nor the build
  gap. The bench measures 1000 pixels per 1000 cycles on short frames.
- The ECO's patch and scripts in `eco/` were last run at commit 5aa5018 on
  release 1.1's layout, not on the new layouts. `make compact-savings` was
  not run on the new layouts either.

The specification is [doc/specification.rst](doc/specification.rst), the
port and register behaviour is in [doc/interface.rst](doc/interface.rst), the
integration notes in [doc/integration.rst](doc/integration.rst), and the
review findings with their tests in
[doc/design_review.rst](doc/design_review.rst).

## Building and testing

The test command, which CI runs through `.ci/run`:

    make test

It runs the model's self-check, the four-state check after reset, the unit
tests of the register crossing under a register reset and of the histogram
count at its limit, the sign-off command on the lock, the design
description, the bench (twelve runs against the reference model's cases),
coverage and the mutants, the clock gate checks over every bench run with
the stage 1 gate's wait for a table update, the lock, design and bench of
the 1.2 GHz grade, the lock of the compact outline, the lock, design, bench
and SRAM clock gate checks of the gated SRAM clocks, then the flow through
global placement with its checks: unconstrained endpoints, constraints that
match nothing, macro legality, supply connections, equivalence of the
placed netlist with the RTL, the early sign-off of constraints and taps,
and the floorplan and scan targets.

`make` builds the 1.1 GHz block through detailed placement and its
picture, and `make final` to the GDS, with its hold repair on the routed
database. `make grade-final` builds the 1.2 GHz grade to the GDS in
`build/1g2/`, and `make compact-final` the compact outline in
`build/compact/`, with its hold repair; `make compact-place`, `make
compact-classes`, `make compact-floorplan`, `make compact-handoff`, `make
compact-checks` and `make compact-savings` stop at placement, give the path
classes, check the floorplan, write its views, run the own checks on it and
compare it with the 1.1 GHz block. `make lp-final` builds the gated SRAM
clocks to the GDS in `build/lp/`; `make lp-place`, `make lp-classes`, `make
lp-clocks`, `make lp-handoff`, `make lp-checks`, `make lp-gate-checks` and
`make lp-power` stop at placement, give the path classes, report the SRAM
clocks at global route, write its views, run the own checks and the SRAM
clock gate checks, and give the block power and each SRAM pin's edges
against the 1.1 GHz block. `make grade-place` and `make grade-classes` stop
at placement and give the worst path of each path class, and `make
grade-handoff` writes its views.

`make signoff` rebuilds the four layouts from a clean build to the GDS side
by side, writes the hand-off views of all four, and runs the whole sign-off
of the four (`signoff/tmo.toml`, `signoff/tmo_1g2.toml`,
`signoff/tmo_compact.toml` and `signoff/tmo_lp.toml`), two at a time,
beside the project's own checks on all four: the clock report, the
four-state check, the clock gate checks, the scan flush, the gated
flip-flop and SLVT shares, the power ratios and the check of the hand-off
views, for the grade and the gated SRAM clocks the comparison of their
abstract's pins with the 1.1 GHz block's, and for the compact its floorplan
check and feed points. It ends with `make power-grades`, the power table of
the four layouts with each drop per rail held to its share and each SRAM
pin's edges and power, and `make lp-power`. `RECORD=1` writes the run's
figures to `runs/signoff.csv`, and `RELEASE=1` holds the run to the release
bars. `make handoff` alone builds the views of the 1.1 GHz block into
`build/handoff/`, `make power` the three power results, and `make
hold-causes` counts the hold buffers by the timing of the paths that they
delay. `make timing-probe` and `make wbound-probe` measure the port timings
that the documents give (runs 042 and 046).

Required tools:

- the machine's `signoff` command, which is the project's sign-off,
- Verilator, OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform
  (`FLOW_HOME`),
- Python 3 with NumPy,
- the team's synthesis, layout, simulation and equivalence tools, whose
  versions and roles are listed in [tools/README.rst](tools/README.rst).

## Hand-off

`make handoff` writes, from the final layout of the 1.1 GHz block, the GDS,
the LEF abstract, the Liberty timing model at SS, TT and FF, the routed
netlist with and without physical cells, the SPEF of each corner and the
SDC of both modes with plain port delays. The LEF, Liberty and SDC are
committed in `handoff/`, and the rebuilt check of `signoff/tmo.toml` holds
them equal to the views of each run. `make grade-handoff` writes the same
views of the 1.2 GHz grade, whose LEF, Liberty and SDC are committed in
`handoff/1g2/` and held by `signoff/tmo_1g2.toml`, `make compact-handoff`
those of the compact outline in `handoff/compact/`, held by
`signoff/tmo_compact.toml`, and `make lp-handoff` those of the gated SRAM
clocks in `handoff/lp/`, held by `signoff/tmo_lp.toml`. The GDS, netlists
and SPEF are built, never committed. The 1.1 GHz block takes its pins from
the committed abstract, so every abstract keeps the pins of release 1.2.
[doc/integration.rst](doc/integration.rst) says how each view is made and
what the SoC must provide.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | The RTL, one module per file; `tmo.v` is the top |
| `macros/` | Simulation models of the five SRAM macro types |
| `tb/` | The self-checking top-level testbench, the clock gate checks, the unit tests and the probes |
| `eco/` | The stage 1 gate ECO of release 1.2 (RTL and testbench patch, layout script, timing report), outside the build; it runs at commit 5aa5018 |
| `grade_1g2/` | Layout settings and power grid of the 1.2 GHz grade |
| `compact/` | Layout settings, macro and pin placement and floorplan targets of the compact outline |
| `lp/` | Patches of the gated SRAM clocks (RTL, clock gate checks, parked run), layout settings, clock tree hooks and SRAM clock report |
| `model/` | The bit-exact reference model and the case generator |
| `tests/cases/` | Generated test frames and expected raster |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | Floorplan, pins, macros, power grid, scan, clock tree, hold repair and layout scripts |
| `tools/` | Everything specific to the team's tools |
| `scripts/` | The project's own checks and the hand-off scripts |
| `handoff/` | LEF, Liberty and SDC views generated by `make handoff`, by `make grade-handoff` in `handoff/1g2/`, by `make compact-handoff` in `handoff/compact/` and by `make lp-handoff` in `handoff/lp/` |
| `signoff/` | Sign-off configurations of the four layouts, settings of each grade, feed points of each outline and locked limits |
| `doc/` | Specification, interface, integration notes and design review |
| `runs/` | Run table, figures record and run records |
