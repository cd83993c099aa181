# Anatase-BCD

Anatase-BCD is the BC6H and BC7 texture block decoder and decoded-texel cache of one GPU texture
unit, in SystemVerilog on ASAP7 with a 1.0 GHz texture clock. Four request ports look up any four
texels of a 4x4 block in eight identical cache slices and get four 64-bit texels per port at a
fixed latency of 8 cycles. A miss leaves on one of two miss ports, the 128-bit compressed block
returns on the matching fill port, and the slice decodes it bit-exactly into its banks. A 32-bit
AHB-Lite slave on the 400 MHz fabric clock holds the format enables, an invalidate command and the
hit, miss and conflict counters. The slice `bcd_slice` is signed off on this RTL (R25,
SIGNOFF PASS). The top `anatase_bcd` is not: its last sign-off is R23's, on the RTL before the
waiting queue and the fixes of R25 and R26. R26's top is routed with no violation on the
signed-off slice and misses setup at SS on the routed extraction; its ECO had not ended at this
commit. See Targets and results.

The cache slice `bcd_slice` (12 fakeram7_128x64 and 2 fakeram7_64x28, three interpolator lanes)
is a hardened partition placed eight times under the top `anatase_bcd`.

![The placed top: eight slices in two rows about the spine](runs/img/anatase_bcd_placed_small.png)

## Targets and results

The design as a whole is not signed off. The RTL was frozen at commit 112781e and changed seven
times since, each for a report line recorded in the specification and the run records: an east
merge register that brings the hit latency to 8 cycles, slice checks that wait for the first
reset, the miss table's waiting queue, slice checks armed only after eight low reset edges, the
BC6H signed -1 that scales to +0, replays that keep the format class of their first issue, and
the fill router's match flops, one per slice and fill port, that drive each slice's `fill_valid`
(R26, top only).
The SRAMs are derated by the kit's own corner spread (1.50 late, 0.70 early, setup checks 1.43;
specification, Wrappers) from R25 on, and by 10% before.

The slice's `signoff run --record` (R25) gives SIGNOFF PASS with 28 checks on this RTL. The top's
last `signoff run` is R23's (SIGNOFF OPEN, 24 checks pass, every miss in `signoff/pending`), on
the RTL before the waiting queue and with the 10% SRAM derate, so its figures below are marked
R23. R26's top, on this RTL and the signed-off slice's views, is routed with no violation and
reads -88.4 ps of setup at SS on its routed extraction, and -47.2 ps after the ECO's repair,
whose route of every net had not ended at this commit (R26 record).

Bench figures are from the testbench at this commit (`tests/run_bench.sh`, twelve runs).

| target | limit | measured | source |
|---|---|---|---|
| hit latency, west request register to east texel register | at most 12 cycles | 8 cycles | bench `workload` |
| sustained conflict-free hits | 1 request per port per cycle | 1.0 | bench `workload` |
| BC6H and BC7 decode, reserved modes included | bit-exact | 512 vectors in every slice, decoder unit bench at 4, 3 and 2 lanes; a signed -1 decodes to +0 | bench `modes` and `formats`, `tests/decoder` |
| `clk_tex` setup at SS, 30 ps uncertainty, 5% OCV | 1.0 GHz | slice: +10.4 ps in `signoff run` (R25); top: -8.6 ps in `signoff run` (R23, one endpoint, after the finish stage's flavour swap; -14.1 ps before it), -88.4 ps on the routed extraction in R26 with the kit's SRAM derate, -47.2 ps after the ECO's repair (not yet routed again); flat across both levels -7.4 ps on R23 | R23, R25, R26 |
| hold at SS and FF | no violation | slice: +9.0 ps at FF in `signoff run` (R25); top: met in `signoff run` in both modes at every corner (+8.8 ps, R23), -17.4 ps at SS and -13.7 ps at FF on the routed extraction in R26, +18.6 ps and +15.0 ps after the ECO's repair | R23, R25, R26 |
| slice cells | about 27,000 planned | 27,968 synthesized (LANES = 3, every flop kept; R25) | R25 |
| top cells of its own | 17,000 planned | 29,146 synthesized | R10 |
| slice starting utilization | 54% | 54.2% (frozen outline 142.18 x 116.10 um, 16,507 um2) | R12 |
| outline | near 2:1 | 638.73 x 328.55 um (1.94:1, 209,855 um2) | R10 |
| plain channels between slices | at most 12 um | 10.0 um (9.98 to 10.03) | R10 |
| SLVT share | at most 28% of cells | slice 1.9% routed (R16); top 3.0% routed, 1.1% over both levels (R23) | R16, R23 |
| routing layers | slice M1 to M6, top M1 to M7 | slice routed on M2 to M6 with no violation (R25); top routed on M2 to M7 with no violation (R10, R11, R23, R26) | R10, R11, R23, R25, R26 |
| scan | full scan, chains by domain | slice 8 chains of 535 and 536 flops, the shift simulation passes on the routed netlist (R16); top 7 `clk_tex` chains and 1 `clk_fab` chain, all 72 chains pass on the routed top (R10) | R10, R16 |
| port register skew | at most 50 ps from the mean | slice: 22.2 ps at SS, 19.6 ps at TT, 18.7 ps at FF in `signoff run` (R25); top 52.7, 52.5 and 59.0 ps at SS, TT and FF in `signoff run` (R23), the fill router's registers early and the texel registers late | R23, R25 |
| static IR drop | at most 2% per rail (0.5% slice, 1.5% top) | slice 0.48% VDD and 0.39% VSS in `signoff run` (R25, at the tag SRAMs); top 0.71% VDD and 0.69% VSS in `signoff run` (R23); sum 1.03% in the target check (R23) | R23, R25 |

## Status

Closed:
- specification, interface specification and review table (`doc/`), with both cases of the
  second review fixed: hits dropped behind a port's miss no longer release its locks, and
  register writes complete only once their change is in force
- Murphi models (`make model`), bit-exact reference model and vectors
- the whole RTL at full size; the testbench's twelve runs pass, with coverage of 99.3% of lines
  and branches at the top (both in CI); the mutants check's survivors of both levels are caught
  by a test or argued equivalent in `tests/README.rst`, but for one in the miss table's queue
- the miss table's waiting queue: freed entries go to the waiting ports in order (R24), shown by
  the bench's `waiting_ports` and `queue_order` phases and by the protocol model with two slices
- the four-state simulation in Icarus (in CI), the scan shift simulation, flat timing and the
  target checks, each seen to fail on a bad input; the target check also holds the pin order of
  `doc/integration.rst` to the placed pins; flat timing counts the port budgets as sign-off does
- the top routed to GDS with no violation (R10, R11, R23); its full `signoff run` (R23) passes
  lvs, rtl, equiv, structure, macros, crossings, mutants, hold in both modes, IR drop and the
  slice level
- the slice signed off on this RTL with the SRAM derate from the kit's corner spread (R25)
- `make handoff` collects the views of both levels from the final databases, and fails unless
  the top was built, its GDS written and both levels signed off on the very files handed over

Open, in `signoff/pending`:
- top (R23, last signed): setup -8.6 ps at SS at one endpoint, slew on four nets made by the ECO's
  design repair (up to 438 ps against 320), `clk_tex` port register skew (52.5 to 59.0 ps against
  50), the gate simulation `fills` with the second random seed, and M4.W.3 on the slice's power
  vias over its tag SRAMs. R24 and R25 change the cause of each (the queue, the tag straps, the
  split trunk and its spacing rule, the ECO's slew margin), and the top has not been signed off
  since. R26 routes the top on this RTL with no violation. Its routed extraction misses setup at
  SS by 88.4 ps (the worst at an east merge gate's enable, then scan outputs, the split merge
  gates' enables, the fill router's match and credit flops and the miss addresses) and hold by
  17.4 ps, and the ECO's repair leaves -47.2 ps on 107 endpoints before its route, which had not
  ended at this commit (R26 record).
- the target check's fill and texel registers' skew on R23's routed top, and flat timing's -7.4 ps
  of setup at SS on R23, the endpoint that sign-off also fails.
- the model run of two slices with three requests a port, stopped unfinished (277 million states).

## Use

| command | what it does |
|---|---|
| `make test` | the landing checks, run by `.ci/run` |
| `make place-bcd_slice`, `make place-anatase_bcd` | synthesis to the placed database, stage by stage under `build/` |
| `make abstract-bcd_slice`, `make gds-anatase_bcd` | each level to GDS, the slice with its LEF and Liberty at SS, TT and FF |
| `make gds-anatase_bcd SLICE_VIEW_DIR=build/slice_prov` | the top's tree and routing on views written from the slice's global route, to start before the slice is routed (run R08) |
| `make signoff` | both levels to GDS, `signoff run` at each level, then the scan shift, four-state, flat timing and target checks |
| `make model` | the two Murphi models, outside CI |

The tools are those installed on the machine. The `signoff` command is the project's sign-off, and
only its SIGNOFF PASS counts as signed off. The flow uses Yosys with read_slang, OpenROAD, KLayout
for pictures, and the ASAP7 platform of OpenROAD-flow-scripts where it lies
(`$FLOW_HOME/platforms/asap7`). The benches use Verilator, the four-state and scan shift simulations Icarus Verilog. The reference-model tests need Python 3
with Pillow and pytest (`requirements-test.txt`), and the models need rumur (Debian package).

| folder | contents |
|---|---|
| `rtl/` | the design, one module per file |
| `tb/` | the self-checking testbench and the SRAM models |
| `model/` | reference model, vector generator, Murphi models |
| `tests/` | reference-model tests, decoder unit bench, landing checks, vectors in `tests/cases/` |
| `constraints/` | SDC by level and mode |
| `flow/`, `scripts/` | Yosys and OpenROAD scripts by stage, floorplans, pin orders, target checks |
| `signoff/`, `designs/` | sign-off configurations, the specification's limits, design descriptions |
| `doc/` | specification, interface, design review, flow |
| `runs/` | run table, run records and layout pictures |
