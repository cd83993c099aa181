# Anatase-BCD

Anatase-BCD is the BC6H and BC7 texture block decoder and decoded-texel cache of one GPU texture
unit, in SystemVerilog on ASAP7 with a 1.0 GHz texture clock. Four request ports look up any four
texels of a 4x4 block in eight identical cache slices and get four 64-bit texels per port at a
fixed latency of 8 cycles. A miss leaves on one of two miss ports, the 128-bit compressed block
returns on the matching fill port, and the slice decodes it bit-exactly into its banks. A 32-bit
AHB-Lite slave on the 400 MHz fabric clock holds the format enables, an invalidate command and the
hit, miss and conflict counters. Neither level is signed off at this commit. The slice `bcd_slice`
passed sign-off in R21 and R22 on the RTL before the miss table's waiting queue; rebuilt with the
queue in R24, its last `signoff run` passes every check but reports a stale pending row, so its
verdict reads FAIL until the run is repeated (port register skew 30.6 ps, after 58.6 ps on the
build before the tree stage's gate balance). The top
`anatase_bcd` was last signed off in R23 (SIGNOFF OPEN). See Targets and results.

The cache slice `bcd_slice` (12 fakeram7_128x64 and 2 fakeram7_64x28, three interpolator lanes)
is a hardened partition placed eight times under the top `anatase_bcd`.

![The placed top: eight slices in two rows about the spine](runs/img/anatase_bcd_placed_small.png)

## Targets and results

The design as a whole is not signed off. The RTL was frozen at commit 112781e and changed four
times since, each for a report line recorded in the specification: an east merge register that
brings the hit latency to 8 cycles, slice checks that wait for the first reset, the miss table's
waiting queue, which R23's gate simulation of `fills` called for, and slice checks armed only
after eight low reset edges. R24 rebuilt the slice with the queue and 0.12 um tag SRAM straps.
Its third build, with the tree stage's gated trees set against the ungated one (commit 7478896),
passes every check of `signoff run --record` (setup +4.7 ps at SS, hold +10.7 ps at FF after the
finish stage, port register skew 30.6 ps, IR drop 0.48% and 0.40%), and the verdict reads FAIL
only on a stale pending row, removed since. R24's trial of the
top's tree stage and global route, with the trunk split at the middle of the die, read +2.7 ps of
setup at SS and the texel registers 36.4 ps from the mean at FF on the global route. The slice's `signoff
run --record` (R21) gives SIGNOFF PASS with 28 checks: R19's one miss, a pin's slew of 347.6 ps at
SS on a net routed round the central macro block, is cleared by repeaters put half way along the
routing guides of such nets. R19 clones the clock gates whose registers straddle that block, so
that each gate's tree stays on one side of it; the response registers' port skew, R16's one
failure at 85.8 ps, reads 23.6 ps. The IR drop reads 0.33% on each rail, with the core's M5 straps
under every landing column. The top's last sign-off is R23's (SIGNOFF OPEN, 24 checks pass, every
miss in `signoff/pending`): hold, IR drop (0.71% and 0.69%), lvs and the slice level pass; setup
misses by 8.6 ps at SS at one east merge gate's enable (14.1 ps on the far slices' miss addresses
before the finish stage's flavour swap), 12 to 14 pins miss the slew limit on four nets that its ECO made, the
`clk_tex` port registers spread 52.5 to 59.0 ps against 50, one of 24 gate simulations starves a
port (the miss table's allocation had no fairness, which R24's waiting queue fixes), and the slice's own power vias on a tag SRAM
break M4.W.3 in the one drc window that falls on them.
The R21 to R23 figures below are from the RTL before the waiting queue. Bench figures are from the
testbench at commit 964c106, whose `workload` run reads the same hit latency and throughput.

| target | limit | measured | source |
|---|---|---|---|
| hit latency, west request register to east texel register | at most 12 cycles | 8 cycles | bench `workload` |
| sustained conflict-free hits | 1 request per port per cycle | 1.0 | bench `workload` |
| BC6H and BC7 decode, reserved modes included | bit-exact | 512 vectors in every slice, decoder unit bench at 4, 3 and 2 lanes | bench `modes`, `tests/decoder` |
| `clk_tex` setup at SS, 30 ps uncertainty, 5% OCV | 1.0 GHz | slice: +11.2 ps in `signoff run` (R21; R19: +7.2 ps), +4.7 ps with the waiting queue (R24, third build); top: -62.6 ps in `signoff run` (R10), -57.5 ps in R11, -56.9 ps at global route in R15, -81.7 ps at global route in R17 (an east merge gate's enable from a slice's response), -51.0 ps at global route in R20, -10.8 ps at global route and -76.3 ps on the routed extraction in R22 (before its ECO), -14.1 ps in `signoff run` after R23's ECO, -8.6 ps with the finish stage's flavour swap (R23, one endpoint), +2.7 ps at global route in R24's trial; flat across both levels -7.4 ps on R23 with sign-off's port budget reference | R10, R11, R15, R17, R19, R20, R21, R22, R23, R24 |
| hold at SS and FF | no violation | slice: +3.1 ps at FF in `signoff run` (R21; R19: +9.7 ps), +10.7 ps at FF after the finish stage with the waiting queue (R24, third build); top: -25.7 ps at FF in `signoff run` (R10), -17.6 ps at FF in R11, -7.7 ps at FF at global route in R15, -2.5 ps in R17, -4.6 ps in R20, +7.1 ps at FF and +26.8 ps at SS at global route in R22, met in `signoff run` in both modes at every corner (+8.8 ps, R23) | R10, R11, R15, R17, R19, R20, R21, R22, R23, R24 |
| slice cells | about 27,000 planned | 27,598 synthesized (LANES = 3, every flop kept; R12), 27,819 with the waiting queue (R24) | R12, R24 |
| top cells of its own | 17,000 planned | 29,146 synthesized | R10 |
| slice starting utilization | 54% | 54.2% (frozen outline 142.18 x 116.10 um, 16,507 um2) | R12 |
| outline | near 2:1 | 638.73 x 328.55 um (1.94:1, 209,855 um2) | R10 |
| plain channels between slices | at most 12 um | 10.0 um (9.98 to 10.03) | R10 |
| SLVT share | at most 28% of cells | slice 1.9% routed (R16); top 3.0% routed, 1.1% over both levels (R23) | R16, R23 |
| routing layers | slice M1 to M6, top M1 to M7 | slice routed on M2 to M6 with no violation (R21); top routed on M2 to M7 with no violation (R10, R11, R23) | R10, R11, R21, R23 |
| scan | full scan, chains by domain | slice 8 chains of 535 and 536 flops, the shift simulation passes on the routed netlist (R16); top 7 `clk_tex` chains and 1 `clk_fab` chain, all 72 chains pass on the routed top (R10) | R10, R16 |
| port register skew | at most 50 ps from the mean | slice: 23.6 ps in `signoff run` (R21; R16: 85.8 ps at SS, the response registers behind a late clock gate), 30.6 ps at SS with the waiting queue (R24, third build; 58.6 ps on the build before the tree stage's gate balance); top 52.7, 52.5 and 59.0 ps at SS, TT and FF in `signoff run` (R23; R10: 66.5 ps at SS; met at every corner in R11), the fill router's registers early and the texel registers late | R10, R11, R21, R23, R24 |
| static IR drop | at most 2% per rail (0.5% slice, 1.5% top) | slice 0.33% VDD and 0.33% VSS in `signoff run` (R21; R14: 0.54% and 0.61%), 0.48% and 0.40% with the 0.12 um tag SRAM straps (R24); top 0.71% VDD and 0.69% VSS in `signoff run` (R23; R10: 4.84% and 4.04%); sum 1.03% in the target check | R21, R23, R24 |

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
- `make handoff` collects the views of both levels from the final databases

Open, in `signoff/pending`:
- slice (R24, third build): every sign-off check passes, but the recorded verdict is FAIL on
  the pending row of the second build, removed since; the run has to be repeated.
- top (R23, last signed): setup -8.6 ps at SS at one endpoint, slew on four nets made by the ECO's
  design repair (up to 438 ps against 320), `clk_tex` port register skew (52.5 to 59.0 ps against
  50), the gate simulation `fills` with the second random seed, and M4.W.3 on the slice's power
  vias over its tag SRAMs. R24 changes the cause of each (the queue, the tag straps, the split
  trunk and its spacing rule, the ECO's slew margin), and the top has not been signed off since.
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
