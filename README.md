# Anatase-BCD

Anatase-BCD is the BC6H and BC7 texture block decoder and decoded-texel cache of one GPU texture
unit, in SystemVerilog on ASAP7 with a 1.0 GHz texture clock. Four request ports look up any four
texels of a 4x4 block in eight identical cache slices and get four 64-bit texels per port at a
fixed latency of 8 cycles. A miss leaves on one of two miss ports, the 128-bit compressed block
returns on the matching fill port, and the slice decodes it bit-exactly into its banks. A 32-bit
AHB-Lite slave on the 400 MHz fabric clock holds the format enables, an invalidate command and the
hit, miss and conflict counters.

The cache slice `bcd_slice` (12 fakeram7_128x64 and 2 fakeram7_64x28, three interpolator lanes)
is a hardened partition placed eight times under the top `anatase_bcd`.

![The placed top: eight slices in two rows about the spine](runs/img/anatase_bcd_placed_small.png)

## Targets and results

The design is not signed off. The RTL is frozen at commit 112781e. The slice has been built from
an empty build folder to GDS and its views, with every sign-off check passing but the rtl and ir
checks (run record R07). The top has been rebuilt to GDS on the slice's early views, with the slices clocked by a trunk of their own, routed with no violation, and its `signoff run` fails as listed in `signoff/pending` (R08). Bench figures are from the testbench at commit f24acd2.

| target | limit | measured | source |
|---|---|---|---|
| hit latency, west request register to east texel register | at most 12 cycles | 7 cycles | bench `workload` |
| sustained conflict-free hits | 1 request per port per cycle | 1.0 | bench `workload` |
| BC6H and BC7 decode, reserved modes included | bit-exact | 512 vectors in every slice, decoder unit bench at 4, 3 and 2 lanes | bench `modes`, `tests/decoder` |
| `clk_tex` setup at SS, 30 ps uncertainty, 5% OCV | 1.0 GHz | slice: +16.6 ps in `signoff run`; top: -119.8 ps in `signoff run`, on response-merge paths behind the slices (RTL depth) | R07, R08 |
| hold at SS and FF | no violation | slice: +7.4 ps at FF in `signoff run`; top: -70.4 ps at FF in `signoff run`, unrepaired (the top's ECO is passed through) | R07, R08 |
| slice cells | about 27,000 planned | 27,564 synthesized (LANES = 3) | R07 |
| top cells of its own | 17,000 planned | 28,105 synthesized | R08 |
| slice starting utilization | 54% | 54.0% (frozen outline 142.18 x 116.10 um, 16,507 um2) | R05 |
| outline | near 2:1 | 638.73 x 328.55 um (1.94:1, 209,855 um2) | R08 |
| plain channels between slices | at most 12 um | 10 um | R08 |
| SLVT share | at most 28% of cells | slice 0.4% routed; top 2.4% at global route, 0.7% overall | R07, R08 |
| routing layers | slice M1 to M6, top M1 to M7 | slice routed on M2 to M6 with no violation; top routed on M2 to M7 with no violation and no antenna violation | R07, R08 |
| scan | full scan, chains by domain | slice 8 chains of 525 flops, shift simulation passes on the routed netlist; top 7 `clk_tex` chains and 1 `clk_fab` chain; the shift simulation passes all 72 chains on the routed top with the slices | R07, R08 |
| static IR drop | at most 2% per rail (0.5% slice, 1.5% top) | slice 1.91% (12 mV at a tag macro) in `signoff run`; top 4.84% VDD and 21.4% VSS (135 mV at the spine's south edge) in `signoff run`, not analysed | R07, R08 |

## Status

Closed:
- specification, interface specification and review table (`doc/`), with both cases of the
  second review fixed: hits dropped behind a port's miss no longer release its locks, and
  register writes complete only once their change is in force
- Murphi models (`make model`), bit-exact reference model and vectors
- the whole RTL at full size, frozen; the testbench's twelve runs pass, with coverage of 99.3% of
  lines and branches at the top and 26 of 30 mutants caught (both in CI)
- the four-state simulation in Icarus (in CI), the scan shift simulation, flat timing and the
  target checks, each seen to fail on a bad input
- the slice from synthesis to GDS and views by `make`, routed with no violation; its `signoff run`
  passes setup, hold, clocks, electrical, routing, drc and lvs (R07)
- the top from synthesis to GDS by `make`, routed with no violation; its `signoff run` passes drc,
  routing, rtl, equiv, crossings, bench, coverage, mutants, power, grid, sdc and 9 more, and the
  scan shift simulation passes all 72 chains on the routed top (R08)

Open:
- slice: the rtl check pairs registers wrongly, because synthesis names the decoder's `comp`
  registers `comp[0..2][0..67]` where the RTL has `comp[0..11][0..16]`; IR drop is 1.91% against
  the slice's 0.5% at a tag macro. Both are in `signoff/pending` (R07).
- top (R08), every item in `signoff/pending`: setup -119.8 ps in the response merge behind the
  slices' `rsp_valid` (17 cells, an RTL change); hold -70.4 ps at FF and 62 slew pins, because the
  top's ECO is passed through (its reroute walked the whole top again); port registers up to
  191 ps from the clock mean against 50 ps; gate simulation stops at the first clock edge on a
  slice assertion (likely the netlist's synchronous-only reset, not verified); 3 shorts and the
  macros check where the early slice abstract left a 0.55 um strip open; IR 4.84% and 21.4%;
  64 constant outputs and 37 unread inputs not yet listed with reasons
- the top places and routes against slice abstracts whose obstructions end 0.55 um short of the
  routed slice's at its north edge; the top's GDS step checks that pins and size agree and notes the
  difference. The abstract should block the slice's whole outline from the first view on
- flat timing fails (functional setup -204.5 ps at SS, hold -70.4 ps at FF), and so does the IR
  sum of slice and top against 2% (R08)
- the slice's M6 supply pins must be written as one shape per landing for the top's IR figure
  to hold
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
