# Anatase-BCD

Anatase-BCD is the BC6H and BC7 texture block decoder and decoded-texel cache of one GPU texture
unit, in SystemVerilog on ASAP7 with a 1.0 GHz texture clock. Four request ports look up any four
texels of a 4x4 block in eight identical cache slices and get four 64-bit texels per port at a
fixed latency of 8 cycles. A miss leaves on one of two miss ports, the 128-bit compressed block
returns on the matching fill port, and the slice decodes it bit-exactly into its banks. A 32-bit
AHB-Lite slave on the 400 MHz fabric clock holds the format enables, an invalidate command and the
hit, miss and conflict counters. The slice `bcd_slice` is signed off on this RTL (R25,
SIGNOFF PASS). The top `anatase_bcd` is not: R26's top, on this RTL and the signed-off slice,
reads SIGNOFF OPEN, every check passing but setup at SS (-45.7 ps on 55 endpoints). See Targets
and results.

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

The slice's `signoff run --record` gives SIGNOFF PASS with 28 checks on this RTL (R25's layout,
run again in R26). The top's `signoff run --record` on R26 gives SIGNOFF OPEN: 28 checks pass and
setup at SS misses by 45.7 ps, under its row in `signoff/pending`. R26's finish rewires one net that the
ECO's route left against a spacing rule, routed alone on its guides (R26 record).

Bench figures are from the testbench at this commit (`tests/run_bench.sh`, twelve runs).

| target | limit | measured | source |
|---|---|---|---|
| hit latency, west request register to east texel register | at most 12 cycles | 8 cycles | bench `workload` |
| sustained conflict-free hits | 1 request per port per cycle | 1.0 | bench `workload` |
| BC6H and BC7 decode, reserved modes included | bit-exact | 512 vectors in every slice, decoder unit bench at 4, 3 and 2 lanes; a signed -1 decodes to +0 | bench `modes` and `formats`, `tests/decoder` |
| `clk_tex` setup at SS, 30 ps uncertainty, 5% OCV | 1.0 GHz | slice: +10.4 ps in `signoff run` (R25); top: -45.7 ps in `signoff run` (R26, 55 endpoints, input paths behind their budgets); flat across both levels -45.7 ps (R26) | R25, R26 |
| hold at SS and FF | no violation | slice: +9.0 ps at FF in `signoff run` (R25); top: met in `signoff run` in both modes at every corner (+9.7 ps at FF, R26) | R25, R26 |
| slice cells | about 27,000 planned | 27,968 synthesized (LANES = 3, every flop kept; R25) | R25 |
| top cells of its own | 17,000 planned | 29,146 synthesized | R10 |
| slice starting utilization | 54% | 54.2% (frozen outline 142.18 x 116.10 um, 16,507 um2) | R12 |
| outline | near 2:1 | 638.73 x 328.55 um (1.94:1, 209,855 um2) | R10 |
| plain channels between slices | at most 12 um | 10.0 um (9.98 to 10.03) | R10 |
| SLVT share | at most 28% of cells | slice 1.9% routed (R16); top 3.0% routed, 1.1% over both levels (R23) | R16, R23 |
| routing layers | slice M1 to M6, top M1 to M7 | slice routed on M2 to M6 with no violation (R25); top routed on M2 to M7 with no violation (R10, R11, R23, R26) | R10, R11, R23, R25, R26 |
| scan | full scan, chains by domain | slice 8 chains of 535 and 536 flops, the shift simulation passes on the routed netlist (R16); top 7 `clk_tex` chains and 1 `clk_fab` chain, all 72 chains pass on the routed top (R10) | R10, R16 |
| port register skew | at most 50 ps from the mean | slice: 22.2 ps at SS, 19.6 ps at TT, 18.7 ps at FF in `signoff run` (R25); top 25.8, 26.5 and 25.1 ps at SS, TT and FF in `signoff run` (R26) | R25, R26 |
| static IR drop | at most 2% per rail (0.5% slice, 1.5% top) | slice 0.48% VDD and 0.39% VSS in `signoff run` (R25, at the tag SRAMs); top 0.60% VDD and 0.59% VSS in `signoff run` (R26); sum 1.08% in the target check (R26) | R25, R26 |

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
- the top routed to GDS (R10, R11, R23, R26); R26's full `signoff run` passes every check but
  setup at SS: hold, slew, port skew, IR drop, drc, routing, lvs, gate simulation and the slice
  level among them
- the slice signed off on this RTL with the SRAM derate from the kit's corner spread (R25)
- `make handoff` collects the views of both levels from the final databases, and fails unless
  the top was built, its GDS written and both levels signed off on the very files handed over

Open, in `signoff/pending`:
- top setup at SS, -45.7 ps on 55 endpoints in R26's `signoff run` (and in flat timing): input
  paths from `req2_valid`, `fill*_valid` and the far slices' response ports, whose budgets count
  from a register that the tree clocks about 90 ps after their capture flops (derated) at SS.
  The ECO now reads its constraints after its extraction, as sign-off does (flow only, not yet
  laid out).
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
