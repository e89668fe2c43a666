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

The design is **not signed off**. Both levels are routed and streamed to GDS, and `signoff` has
run whole on both. The top level routes clean, passes LVS and meets setup; the partition misses setup at
SS by 72 ps and keeps 386 router violations, because its detailed route was cut short. Every
miss stands in `signoff/pending` with its figure. The RTL is frozen at commit baae1ca (two
simulation-only assertion guards were added later, with the synthesized netlist unchanged).

## Targets and measured results

Figures come from the runs recorded under `runs/` (table in `runs/README.rst`) and from the
whole `signoff` runs of this commit's layouts. Figures that rest on the typical-only SRAM
timing views, or at the top on the partition's timing views, are estimates.

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup at SS with 5% OCV | 800 MHz (1.25 ns), slack >= 0 | top: setup met in every mode and corner (sign-off); partition -72.3 ps (sign-off, 1,585 of 13,526 endpoints); flat across both levels -72.3 ps, all inside the partitions | `runs/viterbi_decoder_route.rst`, `runs/hsscch_detector_route.rst`, `make flat-timing` |
| hold at SS and FF | slack >= 0 | partition +19.9 / +11.2 ps (sign-off); between registers across both levels +25.2 / +0.3 ps; the top's scan input misses hold in shift by 17.7 ps (sign-off), and input ports in flat timing by up to 57 ps | sign-off, `make flat-timing` |
| part-1 decision | at most 1,024 cycles | 808 cycles | top testbench, `+test=workload` |
| bank access, every decoder-bank pair | at most 4 cycles | 4 cycles for all 24 pairs | crossbar unit bench, `doc/bank_access.rst` |
| request and return slack at SS, every pair | reported | request +353.4 to +552.7 ps, return +299.0 to +500.3 ps (flat, routed, extracted) | `doc/bank_access.rst` |
| placed cells | about 52,000 | 121,241: 34,072 per partition and 19,025 at the top, fill and taps aside | `make targets`, `runs/decoder_count.rst` |
| SRAM macros | 14 | 14 (6 fakeram7_64x256, 8 fakeram7_64x21) | |
| outline | 1.6:1, long side east-west, 56% at RTL freeze | 266.868 x 166.860 um, 44,529.6 um2, 55.98% (frozen) | `doc/plan.rst`, section RTL freeze |
| partition start utilization | at most 68% (plan, changed from 60%) | 67.9% of 86.40 x 126.36 um | `runs/hsscch_detector_band.rst` |
| SLVT share | at most 32% of all cells | 0.10% (120 of 121,241) | `make targets` |
| pins | soft bits west, result east, register port and strobe north | as specified; partition ports on its north edge | `scripts/check_floorplan.py` |
| routing | signals M2 to M7, M8 and M9 for power | no signal above M7 at either level; top 0 router violations; partition 386 left | sign-off `routing` |
| static IR drop | 3% per rail (2% top, 1% partition) | partition 0.73% (VSS), top 2.46% (VDD): missed, 3.16% together | sign-off `ir`, `make targets` |
| scan | 16 chains, each flushes in shift | 16 chains flush (12 through the partitions) | `make scan-flush-hsscch_detector` |
| reset | no control output unknown after reset | none unknown at either level | `make four-state-hsscch_detector` |
| clock trees | insertion 400 ps, skew 60 ps (whole), partition skew 20 ps (plan) | insertion 558.8 ps, skew 151.1 ps, partition skew 32.0 ps: missed | `make clock-tree` |
| sign-off | SIGNOFF PASS at both levels | FAIL at both; the misses are in `signoff/pending` | `signoff run` |

## What is closed and what is open

Closed: the specification, the reference model and its cases, the RTL of both levels (frozen),
the testbenches (all runs pass on RTL and on both netlists, mutants above the bars, coverage
100% and 99.7% of lines), the constraints of both modes, both levels routed and streamed, the
top's routing clean, the scan chains and the four-state check, and the bank access latency.

Open:
- The partition at 68% is hard to route: four passes of the detailed router left 386 violations
  and 76 shorts, and setup misses by 72.3 ps in the ACS loop. The routed-database repair stage
  exists but was turned off for this pass (`VITERBI_ECO=0`), because its detailed route would
  take as long again. Running it with more router passes is the next work.
- The top was built on the partition's global-route views; sign-off compares it with the final
  abstract, whose obstructions reach 0.37 um further, so `macros` fails until the top is rebuilt
  on the final views (`make` does that from a clean checkout).
- The top's repair on its routed database crashed in the router (connectivity break on
  `soft1_data[5]`), so the top's scan inputs miss hold in shift by 17.7 ps.
- The top's static IR drop is 2.46% against its 2% share: its M8 and M9 grid needs more straps
  or vias down to the partitions' M7 pins.
- The clock trees miss the project's insertion and skew targets, because the top's registers
  wait for the partitions' own trees (`make clock-tree`).
- `make signoff` has not been run from a clean checkout; the figures come from the stage-by-stage
  runs in `runs/`.
- The design is about twice the planned cell count (`runs/decoder_count.rst`).

## Using the repository

You need the tools of the machine that this project runs on: Yosys (with `read_slang`),
OpenROAD and OpenSTA, OpenROAD-flow-scripts in `$FLOW_HOME`, the ASAP7 platform, Verilator,
Icarus Verilog, KLayout and Python 3. The project's sign-off is the installed command
`signoff`, which the project needs and does not contain; `signoff help` describes it.

| command | what it does |
|---|---|
| `make ci` | the test command: model self-test and case replay, `signoff run --only lock,design,bench,coverage,mutants` at both levels, the crossbar unit bench, the decoder flow through detailed placement with its placed-database gate (constraints that match nothing, unconstrained endpoints, illegal macros, unconnected supply pins), its floorplan check and early sign-off, and the top's synthesis with its early sign-off. It took 25 minutes on 15 cores from a clean checkout with an empty HOME |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make bench` | both levels' testbenches through `signoff`, and the crossbar unit bench |
| `make place-viterbi_decoder` | the partition from RTL through detailed placement |
| `make place-hsscch_detector` | the top through detailed placement, on the partition's views |
| `make gds-viterbi_decoder views-viterbi_decoder` | the partition to GDS and its abstract and timing views |
| `make views-hsscch_detector` | the top to GDS and its hand-off views in `build/handoff/hsscch_detector` (GDS, LEF, Liberty at each corner, netlist, SPEF, SDC) |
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
