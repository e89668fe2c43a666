# Acetaro-SCD: HS-SCCH multi-code blind detector

The detector is the HS-SCCH receiver of a multimode handset modem for HSPA+ with up to four
downlink carriers. In every subframe it unmasks and depunctures the part-1 soft bits of up to
16 candidate codes, decodes them on three Viterbi decoders (rate 1/3, constraint length 9, 32
add-compare-select units each), picks each carrier's code by the ratio of the best to the
runner-up metric, then decodes that code's part 2 and checks its UE-masked CRC-16. It is built
in ASAP7 for an 800 MHz core clock: a top level `hsscch_detector` with eight 64x21 soft-bit
banks, and three copies of the hardened partition `viterbi_decoder`, each with two 64x256
survivor RAMs (14 SRAM macros in all).

![Routed top level: three decoder partitions along the south edge, the banks and the top logic in the north band](runs/hsscch_detector_routed.png)

The design is **not signed off**, and release 1.0 has not been made. In its latest layouts the
top level routes with no violation after its routed-database repair, meets setup at SS by
58.4 ps and misses hold at FF by 14.2 ps at one bank RAM input. The partition's uncapped detailed
route ended clean, but the reroute of its routed-database repair had not ended when this commit
was made, so neither level has a final GDS of these layouts and no whole `signoff` run was made
on them. `make signoff` has not been run from a
clean checkout. Every miss stands in `signoff/pending` with its figure. The RTL was frozen at
commit baae1ca; later RTL changes are two simulation-only assertion guards and four copies of
the path metric store's read-select register (commit ac79a91), each run through both benches
and the mutants.

The flow's default partition starts at 64% (86.40 x 134.19 um) with the banks in pairs along the
north edge; the top's band then routes globally without overflow, but neither level has been
routed in detail at that setting. The latest routed layouts use the 68% partition as an override
(`VITERBI_START_UTILIZATION_MAX=0.68 PLACE_DENSITY=0.70`) with the banks over the middle
(`runs/viterbi_decoder_split.rst`, `runs/hsscch_detector_band_b.rst`).

## Targets and measured results

Figures come from the runs recorded under `runs/` (table in `runs/README.rst`), at the commit
named. Figures that rest on the typical-only SRAM timing views, or at the top on the partition's
timing views, are estimates.

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock, setup at SS with 5% OCV | 800 MHz (1.25 ns), slack >= 0 | top +58.4 ps in every mode (sign-off `slack`, estimate on the partition's clock-tree views); partition -64.6 ps on the extracted wires of its clean route (68%), +10.1 ps after its ECO's repair before the ECO's reroute, which had not ended | `runs/hsscch_detector_route.rst`, `runs/viterbi_decoder_split.rst`, 5a5e5a2 |
| hold at SS and FF | slack >= 0 | top +15.7 ps at SS, -14.2 ps at FF at one bank RAM input (sign-off); the scan-input misses in shift are gone | `runs/hsscch_detector_route.rst`, 5a5e5a2 |
| part-1 decision | at most 1,024 cycles | 808 cycles | top testbench, `+test=workload`, `runs/mutants.rst` |
| bank access, every decoder-bank pair | at most 4 cycles | 4 cycles for all 24 pairs on the RTL and on the netlists of the first full pass; 5 on bank 7 with one extra return stage | `make bank-access`, `make bank-access-gates`, `make bank-access-late`, `doc/bank_access.rst`, 00e87a3 |
| request and return slack at SS, every pair | reported | first full pass: request +353.4 to +552.7 ps, return +299.0 to +500.3 ps (flat, routed, extracted); not run on the latest layouts | `doc/bank_access.rst` |
| placed cells | about 52,000 | about 121,000: the corrected size is in `doc/plan.rst` | `doc/plan.rst`, section Corrected size |
| SRAM macros | 14 | 14 (6 fakeram7_64x256, 8 fakeram7_64x21) | |
| outline | 1.6:1, long side east-west, 56% at RTL freeze | 266.868 x 166.860 um, 44,529.6 um2, 55.98% (frozen); sign-off `goals` die area passes | `doc/plan.rst`, section RTL freeze |
| partition placed utilization | at most 70% (floorplan check) | 64% split 68.9%; 68% layouts 73.2%, missed | `scripts/check_floorplan.py`, `runs/viterbi_decoder_split.rst` |
| SLVT share | at most 32% of all cells | partition 8.7% after the ECO's swap on the 68% layout (swap budget 12%); top 0% | `runs/viterbi_decoder_split.rst` |
| pins | soft bits west, result east, register port and strobe north | as specified; partition ports on its north edge, clock pin in its middle | `scripts/check_floorplan.py`, `doc/pin_order.rst` |
| routing | signals M2 to M7, M8 and M9 for power | top 0 router violations after its ECO; partition 0 after fourteen passes, its ECO's reroute not ended | `runs/hsscch_detector_route.rst`, `runs/viterbi_decoder_route.rst` |
| static IR drop | 3% per rail (2% top, 1% partition) | first full pass: partition 0.73%, top 2.46%, sum 3.16%; the top's M8 and M9 are now at half the pitch, not measured yet | `signoff/pending` |
| scan | 16 chains, each flushes in shift | first full pass: 16 chains flush (12 through the partitions) | `make scan-flush-hsscch_detector` |
| reset | no control output unknown after reset | first full pass: none unknown at either level | `make four-state-hsscch_detector` |
| clock trees | insertion 400 ps, skew 60 ps (whole), partition skew 20 ps (plan) | top's latest tree: mean register arrival 397 ps at SS and clock skew 51.7 ps at the top's sinks (sign-off, partition by its view); whole-design figures not run on the latest layouts (first full pass: 558.8, 151.1 and 32.0 ps) | `runs/hsscch_detector_route.rst`, `make clock-tree` |
| sign-off | SIGNOFF PASS at both levels | not reached; no whole run on the latest layouts | `signoff/pending` |

## What is closed and what is open

Closed: the specification, the reference model and its cases, the RTL of both levels, the
testbenches (all runs pass on RTL, mutants above the bars), the four-cycle bank access on the
whole design, the constraints of both modes, the top's routing and its routed-database repair,
the scan-input hold in shift, the clock slew at the bank registers, the hand-off target, the pin
order script and the integration notes.

Open:
- The partition's ECO at 68% released 371 nets, and their reroute went from 8,924 to 7
  violations and stalled there without ending. The ECO stages now rip up such leftovers before
  their check, which has not been run on a full ECO. The partition's setup after routing is not
  yet shown met.
- The flow's default 64% partition with the banks in pairs has not been routed in detail at
  either level; its top routes globally without overflow.
- No final GDS of the latest layouts exists, so DRC, LVS, power, IR drop, the partition's timing
  after routing, the project's flat timing, clock-tree and target scripts, and the hand-off views
  were not run on them.
- The top misses hold at FF by 14.2 ps at one bank RAM input after its repair.
- `make signoff` from a clean checkout and release 1.0 are outstanding.

## Using the repository

You need the tools of the machine that this project runs on: Yosys (with `read_slang`),
OpenROAD and OpenSTA, OpenROAD-flow-scripts in `$FLOW_HOME`, the ASAP7 platform, Verilator,
Icarus Verilog, KLayout and Python 3. The project's sign-off is the installed command
`signoff`, which the project needs and does not contain; `signoff help` describes it.

| command | what it does |
|---|---|
| `make ci` | the test command: model self-test and case replay, `signoff run --only lock,design,bench,coverage,mutants` at both levels, the crossbar unit bench, the decoder flow through detailed placement with its placed-database gate (constraints that match nothing, unconstrained endpoints, illegal macros, unconnected supply pins), its floorplan check and early sign-off, and the top's synthesis with its early sign-off. Each step leaves its result, and the closing line counts them. At commit 0040aef it ended `ci: 6 passed, 0 failed` after about 25 minutes on this machine, from a clean checkout with an empty HOME |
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
