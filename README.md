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
accesses, and replaces release 1.2 in the same slot with 21% less block
power.

![Routed tmo block with gated SRAM clocks, run 034](runs/034-lp-layout.png)

## Targets and results

The table gives each target of the statement of work against its measured
figure on the shipped layout of each grade. The 1.1 GHz grade is the routed
layout of release 1.1 with the stage 1 gate ECO applied, and its figures come
from run 020, `make signoff RECORD=1` from a clean checkout of commit 94b4c52.
The 1.2 GHz grade is a second layout of the same function, and its figures
come from run 025, `make signoff RECORD=1` from a clean checkout of commit
5d713c4, which rebuilt all three layouts from the RTL to the GDS, signed off
`tmo`, `tmo-eco` and `tmo-1g2` and ran the project's own checks on all
three. The compact outline's figures come from run 030, `make signoff
RECORD=1` from a clean checkout of commit bce4e4b, which rebuilt all four
layouts with release 1.2's and the 1.2 GHz grade's databases unchanged. Its
limits are those of the 1.1 GHz grade, with 65% starting utilization and a
die of at most 20,670 um2. The gated SRAM clocks' figures come from run 034,
the layout built by `make lp-final` from commit 9467f79's scripts and
9d5be53's patches (database 5bb12d3dd74aa72a), its own checks, `make
lp-power` and its sign-off run on commit a3f4169. Run 035, `make signoff
RECORD=1` from a clean checkout of commit 0ec6356, rebuilt the same five
databases and gave the same figures, as did run 036, the release run of
release 1.5 from commit e52d18b. A cell that names another
run takes its figure from that run. The records are in `runs/`.

| Target | Limit, 1.1 GHz / 1.2 GHz | 1.1 GHz grade (run 020, 94b4c52) | 1.2 GHz grade (run 025, 5d713c4) | Compact (run 030, bce4e4b) | Gated SRAM clocks (runs 034 and 035, 0ec6356) |
| --- | --- | --- | --- | --- | --- |
| Setup at SS 0.63 V 100 C, 5% OCV, both modes | slack at least 0 at 909 / 833 ps | +23.9 ps | +19.8 ps | +16.0 ps at 909 ps | +23.8 ps at 909 ps |
| Hold at FF, both modes | slack at least 0 | +2.6 ps | +0.2 ps | +11.2 ps, after a hold repair on the routed database (run 029) | +3.4 ps |
| Throughput, workload run of the bench | at least 990 / 997 pixels per 1000 cycles | 1000 | 1000 | 1000 | 1000 |
| Standard cells | about 50,000 | 48,496 at synthesis (3 lanes) | 48,762 at synthesis | 48,326 at synthesis (release 1.2's netlist) | 48,364 at synthesis (release 1.2's with nine SRAM gates) |
| Outline | 3:2 at 54% starting utilization, die at most 24,760 um2 | die 191.7 x 129.1 um (24,745 um2), 61.8% after repair | the same die, core and pins, 61.7% after repair | 3:2 at 65% (64.3% at synthesis), die 174.8 x 118.2 um (20,661 um2, at most 20,670), 74.1% after repair | release 1.2's die, core and pins, 61.7% after repair |
| SLVT share | at most 28% of cells | 4.9% | 8.0% | 4.8% | 5.0% |
| Flip-flops behind clock gates | at least 90% | 98.7% | 98.7% | 98.7% | 98.7% |
| Clock-path transition at SS | at most 80 ps (specification, section 9.8) | 67.3 ps, at every pin of the tree in both modes | 60.2 ps, at every pin of the tree in both modes | 42.1 ps in sign-off, and within 80 ps at every pin of the tree in the clock report | 41.4 ps in sign-off, and 61.4 ps at every pin of the tree in both modes, SRAM gates and pins included |
| Port registers against the mean clock arrival | within 30 ps | 17.5 ps at SS | 8.3 ps at SS | 18.6 ps at SS | 10.4 ps at SS |
| Static IR drop, per rail | at most 3%, and the block's share: 2.70% / 2.67% | 2.63% VDD, 2.33% VSS | 2.61% VDD, 2.35% VSS | 2.62% VDD, 2.18% VSS (share 2.70%) | 2.15% VDD, 1.90% VSS (share 2.70%) |
| Idle power, TT | at most 15% of full load | 12.6% (1.33 of 10.53 mW) | 12.6% (1.45 of 11.49 mW) | 12.5% (1.30 of 10.39 mW) | 11.1% (1.15 of 10.40 mW) |
| Half-load power, TT | at most 60% of full load | 46.9% (4.93 of 10.53 mW) | 46.9% (5.39 of 11.49 mW) | 46.9% (4.87 of 10.39 mW) | 46.0% (4.78 of 10.40 mW) |
| Router and DRC markers, LVS | none | 0, 0, LVS pass | 0, 0, LVS pass | 0, 0, LVS pass | 0, 0, LVS pass |
| Hand-off views against the flat block | within 10 ps at every port | all 612 ports within 3.7 ps at SS, 3.3 ps at TT, 2.8 ps at FF | all 612 ports within 2.4 ps at SS, 2.6 ps at TT, 2.2 ps at FF | all 612 ports within 2.5 ps at SS, 2.1 ps at TT, 1.9 ps at FF | all 612 ports within 5.4 ps at SS, 4.6 ps at TT, 3.7 ps at FF |
| Drop-in: ports, pins, pin order, outline of release 1.2 | unchanged | | 0 changes; all 616 pins of the abstract equal, supply pins included | ports and pin order of release 1.2 kept (frozen check); pins on the same edges, 384 north, 97 south, 133 west | 0 changes; all 616 pins of the abstract equal, supply pins included |
| Frame budget at 4K144 (specification, section 13.4) | 8,294,400 pixels, the build and the first segment in 8,333,333 cycles | | about 4,250 cycles to spare at 997 | | |
| ECO: stage 1 edges of `tmo_pq` in the wait for a table update, tables run | 0 | 0 in 15,903 cycles of waiting (15,903 before) | 0 in 15,903 cycles of waiting | 0 in 15,903 cycles of waiting | (release 1.2's patched sources) |
| ECO: cells added, removed, resized, moved; nets rerouted | none needed; the 2 nets whose pins change | 0, 0, 0, 0; 2 | (laid out anew) | (laid out anew) | (laid out anew) |
| ECO: standard-cell power of the wait, TT | no limit, given before and after | 3.269 mW (3.329 before, -1.8%; `make power-eco-table` on the databases of 020, 1dbffae) | | | |
| Whole-block power of the workload, TT (sign-off `power_mw`: standard cells, SRAM views, 5 mW a SRAM of drop load) | at most 63.0 mW for the gated SRAM clocks | 77.95 mW | 85.45 mW | 77.83 mW | 61.32 mW |
| Standard-cell power at full load against release 1.2 | within 2% of 10.528 mW for the gated SRAM clocks | 10.528 mW | | 10.389 mW (-1.3%) | 10.403 mW (-1.2%); SRAM gates and buffers 0.169 mW (0.254 for release 1.2's buffers) |
| SRAM clock edges in the idle run after the reset initialisation | none for the gated SRAM clocks | every cycle on all nine pins | every cycle | every cycle | 0 |
| Block power, standard cells and SRAM views, at full, half and idle load and in core reset, TT | given before and after | 38.20, 32.60, 28.99, 60.30 mW | | | 21.56, 10.08, 2.18, 33.98 mW |
| Block sign-off | SIGNOFF PASS | SIGNOFF PASS under the release bars for `tmo` and `tmo-eco` (run 021, 389e4b4), and in runs 025 and 026 | SIGNOFF PASS for `tmo-1g2` (29 passed) and every own check passed; under the release bars in run 026 (feb9929) | SIGNOFF PASS for `tmo-compact` (30 passed) and every own check passed; under the release bars in run 031 (ad10bbb) | SIGNOFF PASS for `tmo-lp` (30 passed) and every own check passed in run 035 (0ec6356); under the release bars in run 036 (e52d18b) |

Power ratios are standard-cell power from gate-level activity of the bench
runs on the routed netlist with extracted parasitics, each grade at its own
clock. SRAM power rests on typical-only views and 5 mW per macro (5.5 mW at
1.2 GHz), so it and the drop are estimates. The block's share of the drop is
what the SoC grid leaves of 3% at each grade's load (specification, section
13.5), and `make power-grades` holds both grades and the compact to it.

Against release 1.2, the compact saves 16.5% of the die (20,661.4 against
24,745.3 um2), 3.3% of the routed signal wire (288,830 against 298,724 um)
and 1.3% of the standard cells' power at full load (10.389 against
10.528 mW). It has 16.7% more buffers (4,246 against 3,639): 1,781 hold
buffers against 894, of which 945 come from its hold repair, while its data
path has 19.1% fewer (`make compact-savings` on the build of run 030).

## Status

Release 1.2 is commit 389e4b4 (run 021). It ships the block of release 1.1
with one functional ECO: the stage 1 clock gate of `tmo_pq` is enabled by
`enter`, so it stays closed while a first pixel waits for a table update or
a register access. The RTL and the layout scripts of release 1.1 are
unchanged, and `make` still rebuilds its final database (sha256
bc24bab2213d721c) and the ECO's (ebf8289ff02e6321). The ECO is the patch
`eco/stage_1_gate.patch`, which `make` applies to copies of `rtl/` and `tb/`,
and the script `eco/stage_1_gate.tcl` on the routed database (run 020).
Release 1.1 is commit 0be1631 (run 019), and release 1.0 is commit 667ca94
(run 014).

Release 1.3 adds the 1.2 GHz speed grade. It is the function of release
1.2, built from a copy of its patched sources in `build/1g2`, with no RTL
change of its own, and laid out at 833 ps on release 1.2's die, core and
pins (`grade_1g2/`). The constraints take every period-derived figure from
one period variable, and the sign-off settings are split into those that both
grades share and one file per grade, with both databases of release 1.2
rebuilt unchanged (commit 2a262f9). With the layout settings of release 1.2
every path class met timing after the tree's repair (run 022), and the routed
grade passed every timing check, but its VDD drop was 2.87%, over the block's
share of 2.67% (run 023). A grid of its own over the three PQ tables, with
M5 straps twice as dense, brought VDD to 2.61% (run 024). The record run, `make signoff
RECORD=1` from a clean checkout of commit 5d713c4, gave SIGNOFF PASS for all
three configurations, passed every own check on all three layouts, rebuilt
release 1.2's databases with the same sha256, and held both grades' drops to
their shares (run 025). Release 1.3 is commit feb9929: its release run,
`make signoff RELEASE=1` from a clean checkout with an empty build folder,
gave SIGNOFF PASS for all three configurations with no open item allowed,
found every figure of the record of run 025 again on the same databases,
held the committed views of both grades equal to those it built, and passed
every own check on all three layouts (run 026). The README of commit feb9929
was written before that run and calls it not made.

Release 1.4 adds the compact outline (`compact/`), the function and
constraints of release 1.2 on a 174.8 x 118.2 um die with release 1.2's pin
order on every edge. Each outline now has its own supply feed points in
`signoff/`, the released list unchanged, and the floorplan check holds each
outline to its own targets. The first layout met timing at global route but
left an overflow of 4 on M6 at the 12 um channel between `u_curve` and
`u_stage1` (run 027). A 16 um channel took it to 0, and sign-off then found
hold at FF 3.7 ps short on 10 descriptor inputs (run 028). A hold repair on
the routed database mended them (run 029). The record run, `make signoff
RECORD=1` from a clean checkout of commit bce4e4b, rebuilt all four layouts,
release 1.1 (bc24bab2213d721c), release 1.2 (ebf8289ff02e6321) and the
1.2 GHz grade (72a151a261320439) with the same sha256, gave SIGNOFF PASS for
`tmo`, `tmo-eco` and `tmo-compact` and passed every own check on all four
layouts (run 030). The kernel stopped the grade's sign-off run there for
lack of memory, with four sign-off runs side by side, so `make signoff` now
runs them two at a time. Release 1.4 is commit ad10bbb. Its release run,
`make signoff RELEASE=1` from a clean checkout with an empty build folder,
gave SIGNOFF PASS for all four configurations under the release bars, found
the records of runs 025 and 030 again on the same four databases, held the
committed views of the three shipped layouts equal to those it built,
passed every own check on all four layouts and held each drop to its share
(run 031). The README of commit ad10bbb was written before that run.

Release 1.5 adds the layout with gated SRAM clocks (`lp/`,
`signoff/tmo_lp.toml`). It is the function of release 1.2 from a copy of
its patched sources with three patches. `lp/sram_gate.patch` gives each
SRAM wrapper a clock gate per clock pin, enabled by the macro's own access,
and reads each PQ and curve word once per pixel, since a held pixel read
its words again at every edge of a stall. `lp/gate_checks.patch` holds each
of the nine SRAM clock pins to its accesses both ways in every bench run and
prints the counts, and `lp/parked_run.patch` adds a run held in core reset
for the power in reset. The clock gate checks failed on a widened enable, a
dropped access and release 1.2's ungated clocks (run 032). The layout keeps
release 1.2's die, core, pins and grid at 1.1 GHz, and each SRAM gate
stands ahead of its SRAM's large clock buffer, fed from the tree net whose
arrival puts the SRAM pin one tree level ahead of the registers. Every path
class met at global route, the gate enables with +183.7 ps (run 033). The
routed layout passed every own check and every sign-off check but the
record, with `power_mw` at 61.32 mW against the goal of 63.0 and 77.95 mW
for release 1.2, and the standard cells 1.2% under release 1.2's at full
load (run 034). The record run, `make signoff RECORD=1` from a clean
checkout of commit 0ec6356, rebuilt all five layouts, the four released
databases with the same sha256 and `tmo-lp`'s as in run 034
(5bb12d3dd74aa72a), gave SIGNOFF PASS for all five configurations, passed
every own check on all five layouts and held every drop to its share, in
3 hours 11 minutes (run 035). Release 1.5 is commit e52d18b. Its release
run, `make signoff RELEASE=1` from a clean checkout with an empty build
folder, rebuilt the same five databases, gave SIGNOFF PASS for all five
configurations under the release bars, found the records of runs 025, 030
and 035 again, held the committed views of the four shipped layouts equal
to those it built, passed every own check on all five layouts and held
each drop to its share, in 2 hours 53 minutes (run 036). The README of
commit e52d18b was written before that run and calls it not made.

After release 1.5 the bench was made exact in four states (run 037). Every
compare of an output with the model or an expected value uses `!==` or
`===` after a known check of its own, and the handshake and control
outputs are held known at every strobe from the release of the first reset
on. The checks found `m_axi_araddr` unknown, with `m_axi_arvalid` at 0,
from the first core strobe after the initial reset until the second read
request, in the RTL of every configuration and on every netlist. The RTL is
kept as released. The check stays in, `tb/pending` lists it, and every run
of the four-state bench ends with it open, so no release is made from this
bench. The core reset run now ends with an idle core reset after a case
with a committed matrix and an odd number of staging segments, which kills
mutant 21 in the sign-off draw (runs 039 and 040). The
both-resets run ends with a scan shift, in which the clock gate checks hold
every register clock gate, and in `tmo-lp` every SRAM clock pin, to an edge
at every clock (run 038). Sign-off's bench, coverage, mutants and gate
simulation passed for all five configurations with this bench, with the
bench figures of the records (run 041).

`tb/pending` holds that one open item, a check of the project's own, and
`signoff/pending` was removed, since sign-off takes one list. No sign-off
item is open.

What the checks leave out, and the weaknesses that are known, are listed
below.

- The DRC deck of the sign-off ran on 52 of the die's 260 windows.
- Timing and power through the SRAMs rest on typical-only views, and the
  drop on an assumed bump map (a bump every 50 um on each net). The
  1.2 GHz grade's VDD drop is within its share by 0.4 mV, at the PQ tables.
- Hold slack at FF is +2.6 ps in the 1.1 GHz grade and +0.2 ps in the
  1.2 GHz grade, on input ports whose minimum input delay is 0. The flow
  repairs hold with 5 ps of margin on its own estimate, which sign-off's
  extraction reads lower on those paths (run 024).
- Mutants 92 and 95 survive in the sign-off count. They change no output,
  and the clock gate checks fail both, but only in copies of the RTL made
  by hand (run 012). Mutant 21 is caught since runs 039 and 040 by the
  matrix and the staging buffer pointer that the units behind the coarse
  gates would keep through an idle core reset. Only the core reset run
  plays a frame with an odd number of segments, without stalls or register
  traffic (run 040).
- Of the 894 hold buffers of the 1.1 GHz grade, 738 delay input ports, whose
  minimum input delay is 0 by the specification. Thirty-six sit on register
  paths between two clock gates, which the tree does not put on shared
  branches (run 015). The 1.2 GHz grade's buffers were not sorted so.
- The extended clock gate check was seen to fail on the unpatched RTL once,
  in a run made by hand (run 020). `make` does not repeat that run.
- The hand-off timing models were written with the router's joint-input
  setting off, which was compared with the flat block but not with the
  cells' own behaviour.
- The compact's hold repair gives every endpoint within 8 ps of hold at FF
  a buffer. It added 945 hold buffers at 140 endpoints where sign-off found
  10 short, so the compact has 1,781 hold buffers against release 1.2's 894
  (run 029). Its port registers are 18.6 ps from the mean clock arrival,
  and its descriptor entry registers 24 ps after it (run 028).
- The compact's VDD drop is within its share by 0.6 mV, at the PQ tables,
  on the same assumed bump rule, centred on its own die.
- In the gated SRAM clocks' draw, control mutants 92 (the `~rst_n` term of a
  header landing gate) and 95 (`fetch_busy` held at 1 in `front_busy`)
  survive the sign-off bench, which does not run the clock gate checks. A
  trial with the clock gate checks in the sign-off bench's file list failed
  sign-off's design check, which allows a bench no reference inside the
  design (516 places), so they stay in `make lp-gate-checks`.
- `m_axi_araddr` is unknown with `m_axi_arvalid` at 0 from the first core
  strobe after the initial reset until the second read request (10,888
  strobes in the workload run, 40,737 in the idle run), in every
  configuration's RTL and netlist. The request slots load in reset from
  address registers without a reset, and on netlists from the header
  cache's read data. The known check stays open in `tb/pending` (run 037).
  The two-state bench of sign-off can't see unknown values.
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
- The gated SRAM clocks' layout aims each SRAM pin with placement
  estimates, so the staging buffers lead by 1.29 tree levels at global
  route instead of one (run 033). Hold at FF is +3.4 ps on that layout.
- An instance held in core reset draws 34 mW even with gated SRAM clocks,
  because the reset forces every register clock gate open, against 2.2 mW
  enabled and idle (integration notes, section 14).
- The frame budget at 4K144 takes the descriptor and first-segment overhead
  from the specification, since the bench prints neither it nor the build
  gap. The bench measures 1000 pixels per 1000 cycles on short frames.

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
clock gate checks on the patched copy, the lock, design and bench of the
1.2 GHz grade, the lock of the compact outline, the lock, design, bench and
SRAM clock gate checks of the gated SRAM clocks, then the flow through global placement with its checks: unconstrained endpoints, constraints that match nothing, macro
legality, supply connections, equivalence of the placed netlist with the RTL,
the early sign-off of constraints and taps, and the floorplan and scan
targets.

`make` builds the block through detailed placement and its picture.
`make eco` applies the ECO to the final layout and writes its database, DEF,
GDS, netlist and picture under `build/eco/`, with the patched RTL
synthesized alone as the reference of its equivalence check.
`make grade-final` builds the 1.2 GHz grade to the GDS in `build/1g2/`,
and `make compact-final` the compact outline in `build/compact/`, with its
hold repair; `make compact-place`, `make compact-classes`, `make
compact-floorplan`, `make compact-handoff`, `make compact-checks` and `make
compact-savings` stop at placement, give the path classes, check the
floorplan, write its views, run the own checks on it and compare it with
release 1.2.
`make lp-final` builds the gated SRAM clocks to the GDS in `build/lp/`;
`make lp-place`, `make lp-classes`, `make lp-clocks`, `make lp-handoff`,
`make lp-checks`, `make lp-gate-checks` and `make lp-power` stop at
placement, give the path classes, report the SRAM clocks at global route,
write its views, run the own checks and the SRAM clock gate checks, and
give the block power and each SRAM pin's edges against release 1.2.
`make grade-place` and `make grade-classes` stop at placement and give the
worst path of each path class, and `make grade-handoff` writes its views.
`make signoff` rebuilds the block from a clean build to the GDS, applies the
ECO, builds the 1.2 GHz grade, the compact outline and the gated SRAM clocks
beside it, writes the hand-off views of all four, and runs the whole
sign-off of the five layouts (`signoff/tmo.toml`, `signoff/tmo_eco.toml`,
`signoff/tmo_1g2.toml`, `signoff/tmo_compact.toml` and
`signoff/tmo_lp.toml`), two at a time, beside the project's own checks on
all five: the clock report, the four-state check, the clock gate
checks, the scan flush, the gated flip-flop and SLVT shares, the power ratios
and the check of the hand-off views, and for the grade the comparison of its
abstract's pins with release 1.2's, and for the compact its floorplan check
and feed points, and for the gated SRAM clocks its gate checks and pins. It
ends with `make power-grades`, the power table of the four shipped layouts
with each drop per rail held to its share and each SRAM pin's edges and
power, and `make lp-power`. `RECORD=1` writes the run's figures to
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

`make handoff` writes, from the ECO layout, the GDS, the LEF abstract, the
Liberty timing model at SS, TT and FF, the routed netlist with and without
physical cells, the SPEF of each corner and the SDC of both modes with plain
port delays. The LEF, Liberty and SDC are committed in `handoff/`, and the
rebuilt check of `signoff/tmo_eco.toml` holds them equal to the views of each
run. `make grade-handoff` writes the same views of the 1.2 GHz grade, whose
LEF, Liberty and SDC are committed in `handoff/1g2/` and held by
`signoff/tmo_1g2.toml`, and `make compact-handoff` those of the compact
outline in `handoff/compact/`, held by `signoff/tmo_compact.toml`, and
`make lp-handoff` those of the gated SRAM clocks in `handoff/lp/`, held by
`signoff/tmo_lp.toml`. The GDS,
netlists and SPEF are
built, never committed. [doc/integration.rst](doc/integration.rst) says how
each view is made and what the SoC must provide.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | The RTL, one module per file; `tmo.v` is the top |
| `macros/` | Simulation models of the five SRAM macro types |
| `tb/` | The self-checking top-level testbench and the clock gate checks |
| `eco/` | The ECO's RTL and testbench patch, its layout script and its timing report |
| `grade_1g2/` | Layout settings, pin placement and power grid of the 1.2 GHz grade |
| `compact/` | Layout settings, macro and pin placement, floorplan targets and hold repair of the compact outline |
| `lp/` | Patches of the gated SRAM clocks (RTL, clock gate checks, parked run), layout settings, clock tree hooks and SRAM clock report |
| `model/` | The bit-exact reference model and the case generator |
| `tests/cases/` | Generated test frames and expected raster |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | Floorplan, pins, macros, power grid, scan, clock tree and layout scripts |
| `tools/` | Everything specific to the team's tools |
| `scripts/` | The project's own checks and the hand-off scripts |
| `handoff/` | LEF, Liberty and SDC views generated by `make handoff`, by `make grade-handoff` in `handoff/1g2/`, by `make compact-handoff` in `handoff/compact/` and by `make lp-handoff` in `handoff/lp/` |
| `signoff/` | Sign-off configurations of the five layouts, settings of each grade, feed points of each outline, locked limits and open items |
| `doc/` | Specification, interface, integration notes and design review |
| `runs/` | Run table, figures record and run records |
