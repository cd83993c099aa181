# Anatase-BCD

Anatase-BCD is the BC6H and BC7 texture block decoder and decoded-texel cache of one GPU texture
unit, in SystemVerilog on ASAP7 with a 1.0 GHz texture clock. Four request ports look up any four
texels of a 4x4 block in eight identical cache slices and get four 64-bit texels per port at a
fixed latency of 8 cycles. A miss leaves on one of two miss ports, the 128-bit compressed block
returns on the matching fill port, and the slice decodes it bit-exactly into its banks. A 32-bit
AHB-Lite slave on the 400 MHz fabric clock holds the format enables, an invalidate command and the
hit, miss and conflict counters. The slice `bcd_slice` is signed off (SIGNOFF PASS, run R21); the
top `anatase_bcd` is not (see Targets and results).

The cache slice `bcd_slice` (12 fakeram7_128x64 and 2 fakeram7_64x28, three interpolator lanes)
is a hardened partition placed eight times under the top `anatase_bcd`.

![The placed top: eight slices in two rows about the spine](runs/img/anatase_bcd_placed_small.png)

## Targets and results

The design as a whole is not signed off. The RTL was frozen at commit 112781e and changed twice
since, each for a report line recorded in the specification: an east merge register that brings
the hit latency to 8 cycles, and slice checks that wait for the first reset. The slice's `signoff
run --record` (R21) gives SIGNOFF PASS with 28 checks: R19's one miss, a pin's slew of 347.6 ps at
SS on a net routed round the central macro block, is cleared by repeaters put half way along the
routing guides of such nets. R19 clones the clock gates whose registers straddle that block, so
that each gate's tree stays on one side of it; the response registers' port skew, R16's one
failure at 85.8 ps, reads 23.6 ps. The IR drop reads 0.33% on each rail, with the core's M5 straps
under every landing column. The top was last routed to GDS in R10 and R11 (`signoff run` open on setup, hold, port
skew, slew, IR drop and the slice level). R15, R17 and R20 build it again to the global route:
setup -56.9, -81.7 and -51.0 ps at SS, hold -7.7, -2.5 and -4.6 ps at FF.
Bench figures are from the testbench at commit fc6ab9e.

| target | limit | measured | source |
|---|---|---|---|
| hit latency, west request register to east texel register | at most 12 cycles | 8 cycles | bench `workload` |
| sustained conflict-free hits | 1 request per port per cycle | 1.0 | bench `workload` |
| BC6H and BC7 decode, reserved modes included | bit-exact | 512 vectors in every slice, decoder unit bench at 4, 3 and 2 lanes | bench `modes`, `tests/decoder` |
| `clk_tex` setup at SS, 30 ps uncertainty, 5% OCV | 1.0 GHz | slice: +11.2 ps in `signoff run` (R21; R19: +7.2 ps); top: -62.6 ps in `signoff run` (R10), -57.5 ps in R11, -56.9 ps at global route in R15, -81.7 ps at global route in R17 (an east merge gate's enable from a slice's response), -51.0 ps at global route in R20, -10.8 ps at global route and -76.3 ps on the routed extraction in R22 (before its ECO); flat across both levels -93.1 ps (R10) | R10, R11, R15, R17, R19, R20, R21, R22 |
| hold at SS and FF | no violation | slice: +3.1 ps at FF in `signoff run` (R21; R19: +9.7 ps); top: -25.7 ps at FF in `signoff run` (R10), -17.6 ps at FF in R11, -7.7 ps at FF at global route in R15, -2.5 ps in R17, -4.6 ps in R20, +7.1 ps at FF and +26.8 ps at SS at global route in R22 | R10, R11, R15, R17, R19, R20, R21, R22 |
| slice cells | about 27,000 planned | 27,598 synthesized (LANES = 3, every flop kept) | R12 |
| top cells of its own | 17,000 planned | 29,146 synthesized | R10 |
| slice starting utilization | 54% | 54.2% (frozen outline 142.18 x 116.10 um, 16,507 um2) | R12 |
| outline | near 2:1 | 638.73 x 328.55 um (1.94:1, 209,855 um2) | R10 |
| plain channels between slices | at most 12 um | 10.0 um (9.98 to 10.03) | R10 |
| SLVT share | at most 28% of cells | slice 1.9% routed (R16); top 2.2% routed, 0.9% over both levels (R10) | R10, R16 |
| routing layers | slice M1 to M6, top M1 to M7 | slice routed on M2 to M6 with no violation (R21); top routed on M2 to M7 with no violation (R10, R11) | R10, R11, R21 |
| scan | full scan, chains by domain | slice 8 chains of 535 and 536 flops, the shift simulation passes on the routed netlist (R16); top 7 `clk_tex` chains and 1 `clk_fab` chain, all 72 chains pass on the routed top (R10) | R10, R16 |
| port register skew | at most 50 ps from the mean | slice: 23.6 ps in `signoff run` (R21; R16: 85.8 ps at SS, the response registers behind a late clock gate); top 66.5 ps at SS in `signoff run`, met at TT and FF (R10), met at every corner in R11; the texel registers span 106.8 ps at SS in the target check | R10, R11, R21 |
| static IR drop | at most 2% per rail (0.5% slice, 1.5% top) | slice 0.33% VDD and 0.33% VSS in `signoff run` (R21; R14: 0.54% and 0.61%); top 4.84% VDD and 4.04% VSS in `signoff run` (R10), 0.30% and 0.35% estimated on R13's placed top with split slice pins | R10, R13, R21 |

## Status

Closed:
- specification, interface specification and review table (`doc/`), with both cases of the
  second review fixed: hits dropped behind a port's miss no longer release its locks, and
  register writes complete only once their change is in force
- Murphi models (`make model`), bit-exact reference model and vectors
- the whole RTL at full size; the testbench's twelve runs pass, with coverage of 99.3% of lines
  and branches at the top and 27 of 30 drawn mutants caught (both in CI); the three survivors
  of R10's run that no test catches are argued equivalent in `tests/README.rst`
- the four-state simulation in Icarus (in CI), the scan shift simulation, flat timing and the
  target checks, each seen to fail on a bad input; the target check also holds the pin order of
  `doc/integration.rst` to the placed pins
- the slice from synthesis to GDS and views by `make`, routed with no violation; its `signoff run
  --record` gives SIGNOFF PASS (R21)
- the top of the current RTL routed to GDS with no violation (R10, R11); its full `signoff run`
  (R10) passes drc on 423 windows, lvs, the 24 gate simulations, rtl, equiv, structure, macros,
  crossings and mutants, and all 72 scan chains shift on its routed netlist
- `make handoff` collects the views of both levels from the final databases

Open, in `signoff/pending`:
- top (R10, last signed): setup, hold, port skew, slew, IR drop and the slice level. R15, R17 and
  R20 have not been routed: at their global routes setup misses by 56.9, 81.7 and 51.0 ps on the
  far slices' miss addresses and the east merge gates' enables. With scan inputs repaired to
  10 ps (R20) the scan-in hold-buffer chains fell from 7,068 to 514 and the top's hold buffers
  from 13,342 to 6,577. R22 routes the top on the signed-off slice views with no router violation:
  -10.8 ps of setup and hold met at global route, -76.3 ps on the routed extraction (the far
  slices' miss addresses), repaired by its ECO to +0.2 ps before the ECO's route, which had not
  ended; no finish, GDS or sign-off of the top from R22
- flat timing and the IR sum, and the texel registers' skew in the target check, all from R10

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
