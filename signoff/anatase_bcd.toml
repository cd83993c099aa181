include = ["signoff/anatase_bcd.limits.toml", "signoff/anatase_bcd.sources.toml"]
design = "designs/anatase_bcd.json"
# The flat top holds eight slices, about 270,000 cells: every tool gets three times its time-out.
patience = 3

[files]
synth = "build/anatase_bcd/synth.v"
odb = "build/anatase_bcd/final.odb"
gds = "build/anatase_bcd/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/anatase_bcd.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/anatase_bcd.shift.sdc"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/sram/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/sram/fakeram7_64x28.sv"]

[[macro]]
name = "bcd_slice"
lef = "build/bcd_slice/bcd_slice.lef"
gds = "build/bcd_slice/final.gds"
lib = { slow = "build/bcd_slice/bcd_slice_ss.lib", typical = "build/bcd_slice/bcd_slice_tt.lib", fast = "build/bcd_slice/bcd_slice_ff.lib" }

# Scan flops are swapped in and their chains stitched by the flow after synthesis, and the RTL ties
# scan_out to 0. The functional comparison holds the enable at 0; the shift simulation covers the
# chains.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan replacement and chain stitching are flow stages after synthesis"

# CLOCK DOMAIN CROSSINGS
# clk_fab and clk_tex are asynchronous. Every control signal crosses as a level through a two-flop
# synchronizer; the counter select and the held counter word are qualified by handshakes.
[[crossing]]
scheme = "synchroniser"
from = ["count_ack_reg", "count_req_reg", "enable_probe_reg", "fab_format_enable[*]_reg", "invalidate_ack_reg", "invalidate_req_reg", "probe_return_reg", "texture_alive_reg"]
reason = "four-phase requests and acknowledges, the enable probe and its return, the three format enables and the texture domain's ready level, each into its own bcd_sync2"

[[crossing]]
scheme = "reset"
from = ["rst_tex_n"]
to = ["u_tex_reset_sync.u_sync.first_stage_reg"]
reason = "the texture reset pin, asserted asynchronously and released through its reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_fab_n"]
to = ["u_fab_reset_sync.u_sync.first_stage_reg"]
reason = "the fabric reset pin, asserted asynchronously and released through its reset synchronizer"

[[crossing]]
scheme = "qualified"
from = ["count_select[*]_reg"]
to = ["count_word[*]_reg"]
gated_by = ["count_req_reg"]
reason = "the counter select is held while the read request is high, and the texture side samples it only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["count_word[*]_reg"]
to = ["ahb_hrdata[*]_reg"]
gated_by = ["count_ack_reg"]
reason = "the held counter word is stable while request and acknowledge are high, and the slave reads it only after the synchronized acknowledge"

# NETLIST STRUCTURE
[[allow]]
what = "constant_output"
names = ["txl*_data[56]", "txl*_data[57]", "txl*_data[62]", "txl*_data[63]",
         "txl*_data[120]", "txl*_data[121]", "txl*_data[126]", "txl*_data[127]",
         "txl*_data[184]", "txl*_data[185]", "txl*_data[190]", "txl*_data[191]",
         "txl*_data[248]", "txl*_data[249]", "txl*_data[254]", "txl*_data[255]"]
reason = "bits 8, 9, 14 and 15 of each texel's alpha field are 0 in every format: a BC6H texel carries 16'h3C00 there and a BC7 texel a zero-extended byte"

[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot", "ahb_htrans[0]"]
reason = "the AHB slave treats bursts as single transfers and ignores the protection bits, and NONSEQ and SEQ are handled alike, so only bit 1 of ahb_htrans is read"

[[allow]]
what = "unread_input"
names = ["ahb_hwdata[3]", "ahb_hwdata[4]", "ahb_hwdata[5]", "ahb_hwdata[6]", "ahb_hwdata[7]",
         "ahb_hwdata[8]", "ahb_hwdata[9]", "ahb_hwdata[10]", "ahb_hwdata[11]", "ahb_hwdata[12]",
         "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]",
         "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]",
         "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]",
         "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "the only writable bits are FORMAT_ENABLE[2:0] and INVALIDATE[0], so write data bits 31 to 3 are never stored"
