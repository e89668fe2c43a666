# Acetaro-SCD: HS-SCCH multi-code blind detector

The detector is the HS-SCCH receiver of a multimode handset modem for HSPA+ with up to four
downlink carriers. In every subframe it unmasks and depunctures the part-1 soft bits of up to
16 candidate codes, decodes them on three Viterbi decoders (rate 1/3, constraint length 9, 32
add-compare-select units each), picks each carrier's code by the ratio of the best to the
runner-up metric, then decodes that code's part 2 and checks its UE-masked CRC-16. It is built
in ASAP7 for an 800 MHz core clock: a top level `hsscch_detector` with eight 64x21 soft-bit
banks, and three copies of the hardened partition `viterbi_decoder`, each with two 64x256
survivor RAMs (14 SRAM macros in all).

![Routed top level: three decoder partitions along the south edge, the banks in pairs along the north edge, the top logic in the band between](runs/hsscch_detector_routed.png)

The design is **not signed off**, and release 1.0 has not been made. The flow's default layouts
(the 64% partition, the banks in pairs) were built in full for the first time at commits
9eb91b1 to c487e48:

- The partition `viterbi_decoder` routes clean and its final GDS passes routing, DRC, LVS, IR
  drop, power and every function check in a whole `signoff` run (recorded in
  `runs/signoff.csv`). It misses setup at SS by 12.7 ps at 5 endpoints of the add-compare-select
  loop after its two-round routed-database repair, and slew at 45 pins at SS
  (`runs/viterbi_decoder_final.rst`).
- The top level `hsscch_detector` routes clean, but its routed-database repair on the
  partition's final views had not finished its reroute when it was stopped, so the top has no
  flow result after routing. A whole `signoff` run on its routed database without the repair
  (fill, final and GDS made by the flow's scripts in a separate folder) measured the rest: setup
  met at SS, hold -1.9 ps at FF at two bank RAM address inputs, 20 pins over the slew limit and
  one over its capacitance limit, one LVS short of VDD into `u_decoder0`, and the partition's
  abstract differing from the one the top was routed on; routing, power and IR drop (1.29% on
  VDD, 1.51% on VSS) pass, and DRC found no violation in the 92 of 459 windows that its deck ran
  (`runs/hsscch_detector_final.rst`).
- Whole-design clock trees miss the plan's targets (insertion 511.7 ps against 400, skew
  172.3 ps against 60 at SS, from the bank RAMs' late clocks and an offset between the three
  partition copies).

`make signoff` has not been run from a clean checkout. Every miss stands in `signoff/pending`
with its figure. The RTL was frozen at commit baae1ca; later RTL changes are two simulation-only
assertion guards and four copies of the path metric store's read-select register (commit
ac79a91), each run through both benches and the mutants.

## Targets and measured results

Figures come from the runs recorded under `runs/` (table in `runs/README.rst`), at the commit
named. Figures that rest on the typical-only SRAM timing views, or at the top on the partition's
timing views, are estimates.

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock, setup at SS with 5% OCV | 800 MHz (1.25 ns), slack >= 0 | partition -12.7 ps at 5 endpoints (sign-off, final GDS); top +43.3 ps (sign-off on the routed top without its repair, with the partition as its timing view, estimate); every decoder-bank path at least +185.6 ps in flat timing | `runs/viterbi_decoder_final.rst`, `runs/hsscch_detector_final.rst`, c487e48 |
| hold at SS and FF | slack >= 0 | partition +11.9 ps at FF, +26.6 ps at SS; top -1.9 ps at FF at 2 bank RAM address inputs (routed top without its repair) | same |
| part-1 decision | at most 1,024 cycles | 808 cycles | top testbench, `+test=workload`, `runs/mutants.rst` |
| bank access, every decoder-bank pair | at most 4 cycles | 4 cycles for all 24 pairs on the RTL and on the netlists of the first full pass; 5 on bank 7 with one extra return stage | `make bank-access`, `make bank-access-gates`, `make bank-access-late`, `doc/bank_access.rst`, 00e87a3 |
| request and return slack at SS, every pair | reported | request +230.5 to +504.3 ps, return +185.6 to +676.3 ps (flat timing of the partition's final layout and the routed top without its repair, estimate) | `doc/bank_access.rst` |
| placed cells | about 52,000 | about 121,000: the corrected size is in `doc/plan.rst` | `doc/plan.rst`, section Corrected size |
| SRAM macros | 14 | 14 (6 fakeram7_64x256, 8 fakeram7_64x21) | |
| outline | 1.6:1, long side east-west, 56% at RTL freeze | 266.868 x 166.860 um, 44,529.6 um2, 55.98% (frozen) | `doc/plan.rst`, section RTL freeze |
| partition placed utilization | at most 70% (floorplan check) | 68.9% (86.40 x 134.19 um, 63.9% at the floorplan) | `scripts/check_floorplan.py`, `runs/viterbi_decoder_final.rst` |
| SLVT share | at most 32% of all cells | partition 8.1% (2,868 cells, swap budget 12%); top 0% | `runs/viterbi_decoder_final.rst` |
| pins | soft bits west, result east, register port and strobe north | as specified; partition ports on its north edge, clock pin in its middle | `scripts/check_floorplan.py`, `doc/pin_order.rst` |
| routing | signals M2 to M7, M8 and M9 for power | partition 0 violations (sign-off); top 0 after its route, its repair's reroute not finished | `runs/viterbi_decoder_final.rst`, `runs/hsscch_detector_final.rst` |
| static IR drop | 3% per rail (2% top, 1% partition) | partition 0.64% VDD, 0.69% VSS (sign-off); top 1.29% VDD, 1.51% VSS on the routed top without its repair; sum 1.93% VDD, 2.20% VSS | same |
| scan | 16 chains, each flushes in shift | partition: 4 chains flush on the final netlist; top: 16 chains flush on the routed top's netlist without its repair | `make scan-flush-viterbi_decoder`, `make scan-flush-hsscch_detector` |
| reset | no control output unknown after reset | none unknown on the partition's final netlist or the routed top's netlist without its repair | `make four-state-viterbi_decoder`, `make four-state-hsscch_detector` |
| clock trees | insertion 400 ps, skew 60 ps (whole), partition skew 20 ps (plan) | whole design at SS: insertion 511.7 ps, skew 172.3 ps; partition alone 237.0 ps insertion, 38.5 ps skew | `make clock-tree`, `runs/hsscch_detector_final.rst` |
| sign-off | SIGNOFF PASS at both levels | partition SIGNOFF OPEN (slack, electrical); top not reached | `runs/signoff.csv`, `signoff/pending` |

## What is closed and what is open

Closed: the specification, the reference model and its cases, the RTL of both levels, the
testbenches (all runs pass on RTL, mutants above the bars), the four-cycle bank access on the
whole design, the constraints of both modes, the partition's route, DRC, LVS and IR drop on its
final GDS, the top's route, the hand-off target, the pin order script and the integration
notes.

Open:
- The partition's add-compare-select loop misses setup at SS by 12.7 ps, and 45 pins miss the
  320 ps slew limit.
- The top's routed-database repair: its reroute converged slowly around a crowded spot at
  (93.3, 141.5) um beside a supply via column, and was stopped. Without it the top misses hold at
  two bank RAM inputs by 1.9 ps, slew at 20 pins and capacitance at one, and LVS finds one short
  of VDD into `u_decoder0`.
- The whole-design clock trees, the project's flat timing and target scripts, the hand-off views
  and the pin order have not been made from a final top.
- `make signoff` from a clean checkout and release 1.0 are outstanding.

## Using the repository

You need the tools of the machine that this project runs on: Yosys (with `read_slang`),
OpenROAD and OpenSTA, OpenROAD-flow-scripts in `$FLOW_HOME`, the ASAP7 platform, Verilator,
Icarus Verilog, KLayout and Python 3. The project's sign-off is the installed command
`signoff`, which the project needs and does not contain; `signoff help` describes it.

| command | what it does |
|---|---|
| `make ci` | the test command: model self-test and case replay, `signoff run --only lock,design,bench,coverage,mutants` at both levels, the crossbar unit bench, the decoder flow through detailed placement with its placed-database gate (constraints that match nothing, unconstrained endpoints, illegal macros, unconnected supply pins), its floorplan check and early sign-off, and the top's synthesis with its early sign-off. Each step leaves its result, and the closing line counts them. At commit 0b794cb it ended `ci: 6 passed, 0 failed` after about 26 minutes on this machine, from a clean checkout with an empty HOME |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make bench` | both levels' testbenches through `signoff`, and the crossbar unit bench |
| `make place-viterbi_decoder` | the partition from RTL through detailed placement |
| `make place-hsscch_detector` | the top through detailed placement, on the partition's views |
| `make gds-viterbi_decoder views-viterbi_decoder` | the partition to GDS and its abstract and timing views |
| `make views-hsscch_detector` | the top to GDS and its abstract and timing views in `build/handoff/hsscch_detector` |
| `make handoff` | both levels to GDS and their hand-off views in `build/handoff/LEVEL` (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC of each mode), checked for missing or foreign files |
| `make pin-order` | `doc/pin_order.rst` from the top's final layout |
| `make bank-access`, `make bank-access-gates`, `make bank-access-late` | the four-cycle bank access measured on the whole design, on RTL and netlists, and shown failing on a copy with one extra return stage |
| `make signoff` | every level to GDS, `signoff` at each level, then the project's checks: floorplan, targets, scan flush, four-state, clock trees, flat timing |
| `make targets`, `make scan-flush-LEVEL`, `make four-state-LEVEL`, `make clock-tree`, `make flat-timing` | the project's own checks on the final databases; `make targets-bad-inputs`, `make scan-flush-fault-LEVEL`, `make four-state-fault-LEVEL` and `make timing-bad-input` show each failing on a bad input |

Each flow stage saves a database under `build/LEVEL/results/` and runs again only when the
content of its inputs changes. `build/` may be a link to a cache folder.

## Documents

- `doc/plan.rst`: the specification, with the sizes, budgets and margins derived.
- `doc/interface.rst`: ports, registers, result words, collision rules and resets.
- `doc/floorplan.rst`: outlines, macro and pin placement, power grid and port budgets of both levels.
- `doc/design_review.rst`: the review findings, their fixes and the tests that cover them.
- `doc/bank_access.rst`: access latency and request and return slack of every decoder-bank pair.
- `doc/integration.rst`: notes for the chip team that places the block.
- `doc/pin_order.rst`: every top-level pin in edge order (generated).
- `runs/`: the table of runs and a record of each run that decided something; `runs/signoff_first_pass.rst` gives the verdicts of the first whole sign-off runs.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/top`, `rtl/decoder`, `rtl/common` | SystemVerilog RTL, one module per file; SRAMs, clock gates and synchronizers behind wrappers |
| `sim/` | behavioural models of the two kit RAMs |
| `model/` | the Python reference model and the case generator |
| `tests/cases/` | generated bench cases (from `model/gen_cases.py`) |
| `tb/` | testbenches of both levels and the crossbar unit bench |
| `designs/` | the design descriptions that `signoff` reads |
| `constraints/` | SDC of each level in `func` and `shift` mode |
| `flow/` | OpenROAD-flow-scripts settings and the project's Tcl stages |
| `scripts/` | the floorplan, target, scan flush, four-state, clock-tree and flat-timing checks, layout pictures |
| `signoff/` | locked limits, sign-off configurations and the pending list |
