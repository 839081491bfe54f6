# ============================================================================
# ccp_slice.toml : sign-off configuration of the ccp_slice block
# ============================================================================

include = "signoff/ccp_slice.limits.toml"
design  = "design.json"

# clk_axi is clk_core divided by two in the chip's clock generator, with
# rising edges aligned at the pins, so the two keep a fixed phase and every
# transfer between them is timed as a synchronous path.
related_clocks = [["clk_axi", "clk_core"]]

[files]
synth = "build/ccp_slice/synth.v"
odb   = "build/ccp_slice/final.odb"
gds   = "build/ccp_slice/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["flow/constraints/ccp_slice_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/constraints/ccp_slice_shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# The kit's model ORs a write into the old word, so the project's model,
# which overwrites, stands in for it.
[[macro]]
name  = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the scan chains are stitched after placement, and the RTL ties scan_out low"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_axi_n"]
modes  = ["func"]
reason = "each reset pin is asynchronous and is sampled by a two-stage reset synchronizer on its own clock"

[[crossing]]
scheme = "other"
from   = ["rst_core_n", "rst_axi_n"]
modes  = ["shift"]
reason = "test mode bypasses the reset synchronizers, and each reset pin is then a synchronous input timed against its own clock"

# ----------------------------------------------------------------------------
# Constant outputs and unread inputs
# ----------------------------------------------------------------------------
[[allow]]
what   = "constant_output"
names  = [
  "eth_cnp_data[40]", "eth_cnp_data[41]", "eth_cnp_data[42]", "eth_cnp_data[43]", "eth_cnp_data[44]", "eth_cnp_data[45]",
  "eth_cnp_data[46]", "eth_cnp_data[47]", "eth_cnp_data[83]", "eth_cnp_data[84]", "eth_cnp_data[85]", "eth_cnp_data[86]",
  "eth_cnp_data[87]", "eth_cnp_data[88]", "eth_cnp_data[89]", "eth_cnp_data[90]", "eth_cnp_data[91]", "eth_cnp_data[92]",
  "eth_cnp_data[93]", "eth_cnp_data[94]", "eth_cnp_data[95]", "eth_cnp_data[96]", "eth_cnp_data[97]", "eth_cnp_data[98]",
  "eth_cnp_data[99]", "eth_cnp_data[100]", "eth_cnp_data[101]", "eth_cnp_data[102]", "eth_cnp_data[103]", "eth_cnp_data[104]",
  "eth_cnp_data[105]", "eth_cnp_data[106]", "eth_cnp_data[107]", "eth_cnp_data[108]", "eth_cnp_data[109]", "eth_cnp_data[110]",
  "eth_cnp_data[111]", "eth_cnp_data[112]", "eth_cnp_data[113]", "eth_cnp_data[114]", "eth_cnp_data[115]", "eth_cnp_data[116]",
  "eth_cnp_data[117]", "eth_cnp_data[118]", "eth_cnp_data[119]", "eth_cnp_data[120]", "eth_cnp_data[121]", "eth_cnp_data[122]",
  "eth_cnp_data[123]", "eth_cnp_data[124]", "eth_cnp_data[125]", "eth_cnp_data[126]", "eth_cnp_data[127]", "eth_cnp_data[128]",
  "eth_cnp_data[129]", "eth_cnp_data[130]", "eth_cnp_data[131]", "eth_cnp_data[132]", "eth_cnp_data[133]", "eth_cnp_data[134]",
  "eth_cnp_data[135]", "eth_cnp_data[136]", "eth_cnp_data[137]", "eth_cnp_data[138]", "eth_cnp_data[139]", "eth_cnp_data[140]",
  "eth_cnp_data[141]", "eth_cnp_data[142]", "eth_cnp_data[143]", "eth_cnp_data[144]", "eth_cnp_data[145]", "eth_cnp_data[146]",
  "eth_cnp_data[147]", "eth_cnp_data[148]", "eth_cnp_data[149]", "eth_cnp_data[150]", "eth_cnp_data[151]", "eth_cnp_data[152]",
  "eth_cnp_data[153]", "eth_cnp_data[154]", "eth_cnp_data[155]", "eth_cnp_data[156]", "eth_cnp_data[157]", "eth_cnp_data[158]",
  "eth_cnp_data[159]", "eth_cnp_data[160]", "eth_cnp_data[161]", "eth_cnp_data[162]", "eth_cnp_data[163]", "eth_cnp_data[164]",
  "eth_cnp_data[165]", "eth_cnp_data[166]", "eth_cnp_data[167]", "eth_cnp_data[168]", "eth_cnp_data[169]", "eth_cnp_data[170]",
  "eth_cnp_data[171]", "eth_cnp_data[172]", "eth_cnp_data[173]", "eth_cnp_data[174]", "eth_cnp_data[175]", "eth_cnp_data[176]",
  "eth_cnp_data[177]", "eth_cnp_data[178]", "eth_cnp_data[179]", "eth_cnp_data[180]", "eth_cnp_data[181]", "eth_cnp_data[182]",
  "eth_cnp_data[183]", "eth_cnp_data[184]", "eth_cnp_data[185]", "eth_cnp_data[186]", "eth_cnp_data[187]", "eth_cnp_data[188]",
  "eth_cnp_data[189]", "eth_cnp_data[190]", "eth_cnp_data[191]", "eth_cnp_data[192]", "eth_cnp_data[193]", "eth_cnp_data[194]",
  "eth_cnp_data[195]", "eth_cnp_data[196]", "eth_cnp_data[197]", "eth_cnp_data[198]", "eth_cnp_data[199]", "eth_cnp_data[200]",
  "eth_cnp_data[201]", "eth_cnp_data[202]", "eth_cnp_data[203]", "eth_cnp_data[204]", "eth_cnp_data[205]", "eth_cnp_data[206]",
  "eth_cnp_data[207]", "eth_cnp_data[208]", "eth_cnp_data[209]", "eth_cnp_data[210]", "eth_cnp_data[211]", "eth_cnp_data[212]",
  "eth_cnp_data[213]", "eth_cnp_data[214]", "eth_cnp_data[215]", "eth_cnp_data[216]", "eth_cnp_data[217]", "eth_cnp_data[218]",
  "eth_cnp_data[219]", "eth_cnp_data[220]", "eth_cnp_data[221]", "eth_cnp_data[222]", "eth_cnp_data[223]", "eth_cnp_data[224]",
  "eth_cnp_data[225]", "eth_cnp_data[226]", "eth_cnp_data[227]", "eth_cnp_data[228]", "eth_cnp_data[229]", "eth_cnp_data[230]",
  "eth_cnp_data[231]", "eth_cnp_data[232]", "eth_cnp_data[233]", "eth_cnp_data[234]", "eth_cnp_data[235]", "eth_cnp_data[236]",
  "eth_cnp_data[237]", "eth_cnp_data[238]", "eth_cnp_data[239]", "eth_cnp_data[240]", "eth_cnp_data[241]", "eth_cnp_data[242]",
  "eth_cnp_data[243]", "eth_cnp_data[244]", "eth_cnp_data[245]", "eth_cnp_data[246]", "eth_cnp_data[247]", "eth_cnp_data[248]",
  "eth_cnp_data[249]", "eth_cnp_data[250]", "eth_cnp_data[251]", "eth_cnp_data[252]", "eth_cnp_data[253]", "eth_cnp_data[254]",
  "eth_cnp_data[255]",
]
reason = "the CNP header carries the fixed opcode 0x81 in bits 47:40 and zero above bit 82 (interface specification, section 3.5)"

[[allow]]
what   = "constant_output"
names  = ["eth_verdict_data[12]", "eth_verdict_data[13]", "eth_verdict_data[14]", "eth_verdict_data[15]", "ib_tx_desc_data[15]"]
reason = "bits 15:12 of a verdict and bit 15 of an edited descriptor are always 0 (interface specification, sections 3.2 and 3.4)"

[[allow]]
what   = "constant_output"
names  = ["s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "the register port answers only OKAY and SLVERR, whose low bit is 0"

[[allow]]
what   = "unread_input"
names  = ["eth_rx_desc_data[14]", "eth_rx_desc_data[15]", "s_axil_awprot", "s_axil_arprot"]
reason = "bits 15:14 of a RoCE descriptor and the AXI protection signals are ignored (interface specification, sections 2 and 3.4)"

[[allow]]
what   = "unread_input"
names  = [
  "ib_rx_desc_data[12]", "ib_rx_desc_data[13]", "ib_rx_desc_data[14]", "ib_rx_desc_data[15]", "ib_rx_desc_data[30]", "ib_rx_desc_data[31]",
  "ib_rx_desc_data[48]", "ib_rx_desc_data[49]", "ib_rx_desc_data[50]", "ib_rx_desc_data[51]", "ib_rx_desc_data[52]", "ib_rx_desc_data[53]",
  "ib_rx_desc_data[54]", "ib_rx_desc_data[55]", "ib_rx_desc_data[56]", "ib_rx_desc_data[57]", "ib_rx_desc_data[58]", "ib_rx_desc_data[59]",
  "ib_rx_desc_data[60]", "ib_rx_desc_data[61]", "ib_rx_desc_data[62]", "ib_rx_desc_data[63]", "ib_rx_desc_data[64]", "ib_rx_desc_data[65]",
  "ib_rx_desc_data[66]", "ib_rx_desc_data[67]", "ib_rx_desc_data[68]", "ib_rx_desc_data[69]", "ib_rx_desc_data[70]", "ib_rx_desc_data[71]",
  "ib_rx_desc_data[72]", "ib_rx_desc_data[73]", "ib_rx_desc_data[74]", "ib_rx_desc_data[75]", "ib_rx_desc_data[76]", "ib_rx_desc_data[77]",
  "ib_rx_desc_data[78]", "ib_rx_desc_data[79]", "ib_rx_desc_data[80]", "ib_rx_desc_data[81]", "ib_rx_desc_data[82]", "ib_rx_desc_data[83]",
  "ib_rx_desc_data[84]", "ib_rx_desc_data[85]", "ib_rx_desc_data[86]", "ib_rx_desc_data[87]", "ib_rx_desc_data[88]", "ib_rx_desc_data[89]",
  "ib_rx_desc_data[90]", "ib_rx_desc_data[91]", "ib_rx_desc_data[92]", "ib_rx_desc_data[93]", "ib_rx_desc_data[94]", "ib_rx_desc_data[95]",
  "ib_rx_desc_data[96]", "ib_rx_desc_data[97]", "ib_rx_desc_data[98]", "ib_rx_desc_data[99]", "ib_rx_desc_data[100]", "ib_rx_desc_data[101]",
  "ib_rx_desc_data[102]", "ib_rx_desc_data[103]", "ib_rx_desc_data[104]", "ib_rx_desc_data[105]", "ib_rx_desc_data[106]", "ib_rx_desc_data[107]",
  "ib_rx_desc_data[108]", "ib_rx_desc_data[109]", "ib_rx_desc_data[110]", "ib_rx_desc_data[111]", "ib_rx_desc_data[112]", "ib_rx_desc_data[113]",
  "ib_rx_desc_data[114]", "ib_rx_desc_data[115]", "ib_rx_desc_data[116]", "ib_rx_desc_data[117]", "ib_rx_desc_data[118]", "ib_rx_desc_data[119]",
  "ib_rx_desc_data[120]", "ib_rx_desc_data[121]", "ib_rx_desc_data[122]", "ib_rx_desc_data[123]", "ib_rx_desc_data[124]", "ib_rx_desc_data[125]",
  "ib_rx_desc_data[126]", "ib_rx_desc_data[127]",
]
reason = "the IB descriptor's FECN bit and every bit outside flow, BECN, length and tag are ignored (interface specification, section 3.1)"
