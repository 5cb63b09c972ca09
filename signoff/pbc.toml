include = "signoff/pbc.limits.toml"
design = "design.json"

# FILES
# The flow's work folder is build/flow (ORFS WORK_HOME for synthesis).

[files]
synth = "build/flow/results/asap7/pbc/base/1_2_yosys.v"
odb = "build/flow/results/asap7/pbc/base/6_final.odb"
gds = "build/flow/results/asap7/pbc/base/6_final.gds"

# MODES

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]

# MACROS

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.v"]

# CROSSINGS

[[crossing]]
scheme = "other"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses both reset synchronizers, and the chip test controller holds the resets still while it shifts"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func", "mbist"]
reason = "asserted asynchronously and released through u_core_reset_sync"

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
modes = ["func", "mbist"]
reason = "asserted asynchronously and released through u_cfg_reset_sync"

# NETLIST

[[allow]]
what = "unread_input"
names = [
    "prim_data[45]", "prim_data[46]", "prim_data[47]", "prim_data[48]", "prim_data[49]",
    "prim_data[50]", "prim_data[51]", "prim_data[52]", "prim_data[53]", "prim_data[54]",
    "prim_data[55]", "prim_data[56]", "prim_data[57]", "prim_data[58]", "prim_data[59]",
    "prim_data[60]", "prim_data[61]", "prim_data[62]", "prim_data[63]", "prim_data[64]",
    "prim_data[65]", "prim_data[66]", "prim_data[67]", "prim_data[68]", "prim_data[69]",
    "prim_data[70]", "prim_data[71]", "prim_data[72]", "prim_data[73]", "prim_data[74]",
    "prim_data[75]", "prim_data[76]", "prim_data[77]", "prim_data[78]", "prim_data[79]",
    "prim_data[80]", "prim_data[81]", "prim_data[82]", "prim_data[83]", "prim_data[84]",
    "prim_data[85]", "prim_data[86]", "prim_data[87]", "prim_data[88]", "prim_data[89]",
    "prim_data[90]", "prim_data[91]", "prim_data[92]", "prim_data[93]", "prim_data[94]",
    "prim_data[95]", "prim_data[96]", "prim_data[97]", "prim_data[98]", "prim_data[99]",
    "prim_data[100]", "prim_data[101]", "prim_data[102]", "prim_data[103]", "prim_data[104]",
    "prim_data[105]", "prim_data[106]", "prim_data[107]", "prim_data[108]", "prim_data[109]",
    "prim_data[110]", "prim_data[111]", "prim_data[112]", "prim_data[113]", "prim_data[114]",
    "prim_data[115]", "prim_data[116]", "prim_data[117]", "prim_data[118]", "prim_data[119]",
    "prim_data[120]", "prim_data[121]", "prim_data[122]", "prim_data[123]", "prim_data[124]",
    "prim_data[125]", "prim_data[126]", "prim_data[127]",
]
reason = "a primitive record uses bits 44:0; bits 127:45 are reserved and ignored"

[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]"]
reason = "every register is a 32-bit word at a word address, and the byte lanes of a write are chosen by WSTRB"

[[allow]]
what = "unread_input"
names = ["m_axi_bid", "m_axi_rid", "m_axi_rlast"]
reason = "every burst uses one ID and responses return in order, and the read beats are counted, so the IDs and RLAST carry nothing"

[[allow]]
what = "constant_output"
names = ["m_axi_awid", "m_axi_arid", "m_axi_awsize", "m_axi_arsize", "m_axi_awburst", "m_axi_arburst"]
reason = "one ID, 32-byte beats and INCR bursts throughout"

[[allow]]
what = "constant_output"
names = ["m_axi_awlen[4]", "m_axi_awlen[5]", "m_axi_awlen[6]", "m_axi_awlen[7]",
         "m_axi_arlen[4]", "m_axi_arlen[5]", "m_axi_arlen[6]", "m_axi_arlen[7]"]
reason = "no burst is longer than 16 beats"

[[allow]]
what = "constant_output"
names = ["m_axi_awaddr[0]", "m_axi_awaddr[1]", "m_axi_awaddr[2]", "m_axi_awaddr[3]", "m_axi_awaddr[4]",
         "m_axi_araddr[0]", "m_axi_araddr[1]", "m_axi_araddr[2]", "m_axi_araddr[3]", "m_axi_araddr[4]",
         "m_axi_araddr[5]", "m_axi_araddr[6]", "m_axi_araddr[7]", "m_axi_araddr[8]"]
reason = "every write is 32-byte aligned, and the only reads are 16-beat bursts of the pointer table from a 4 KB aligned base"

[[allow]]
what = "constant_output"
names = ["s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "the configuration port answers OKAY or SLVERR only"

# SCAN

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement; the RTL declares the ports and ties scan_out low"

# POWER
# Feed points on the M9 straps under each bump pad, written by flow/bumps.tcl
# from flow/bumps.txt; do not edit.

[power]
sources.VDD = [
    ["M9", 38.350, 12.960],
    ["M9", 38.350, 16.960],
    ["M9", 38.350, 20.960],
    ["M9", 38.350, 24.960],
    ["M9", 33.550, 12.960],
    ["M9", 33.550, 16.960],
    ["M9", 33.550, 20.960],
    ["M9", 33.550, 24.960],
    ["M9", 28.750, 12.960],
    ["M9", 28.750, 16.960],
    ["M9", 28.750, 20.960],
    ["M9", 28.750, 24.960],
    ["M9", 134.350, 12.960],
    ["M9", 134.350, 16.960],
    ["M9", 134.350, 20.960],
    ["M9", 134.350, 24.960],
    ["M9", 129.550, 12.960],
    ["M9", 129.550, 16.960],
    ["M9", 129.550, 20.960],
    ["M9", 129.550, 24.960],
    ["M9", 124.750, 12.960],
    ["M9", 124.750, 16.960],
    ["M9", 124.750, 20.960],
    ["M9", 124.750, 24.960],
    ["M9", 235.150, 12.960],
    ["M9", 235.150, 16.960],
    ["M9", 235.150, 20.960],
    ["M9", 235.150, 24.960],
    ["M9", 230.350, 12.960],
    ["M9", 230.350, 16.960],
    ["M9", 230.350, 20.960],
    ["M9", 230.350, 24.960],
    ["M9", 225.550, 12.960],
    ["M9", 225.550, 16.960],
    ["M9", 225.550, 20.960],
    ["M9", 225.550, 24.960],
    ["M9", 86.350, 62.960],
    ["M9", 86.350, 66.960],
    ["M9", 86.350, 70.960],
    ["M9", 86.350, 74.960],
    ["M9", 81.550, 62.960],
    ["M9", 81.550, 66.960],
    ["M9", 81.550, 70.960],
    ["M9", 81.550, 74.960],
    ["M9", 76.750, 62.960],
    ["M9", 76.750, 66.960],
    ["M9", 76.750, 70.960],
    ["M9", 76.750, 74.960],
    ["M9", 187.150, 62.960],
    ["M9", 187.150, 66.960],
    ["M9", 187.150, 70.960],
    ["M9", 187.150, 74.960],
    ["M9", 182.350, 62.960],
    ["M9", 182.350, 66.960],
    ["M9", 182.350, 70.960],
    ["M9", 182.350, 74.960],
    ["M9", 177.550, 62.960],
    ["M9", 177.550, 66.960],
    ["M9", 177.550, 70.960],
    ["M9", 177.550, 74.960],
    ["M9", 287.950, 62.960],
    ["M9", 287.950, 66.960],
    ["M9", 287.950, 70.960],
    ["M9", 287.950, 74.960],
    ["M9", 283.150, 62.960],
    ["M9", 283.150, 66.960],
    ["M9", 283.150, 70.960],
    ["M9", 283.150, 74.960],
    ["M9", 278.350, 62.960],
    ["M9", 278.350, 66.960],
    ["M9", 278.350, 70.960],
    ["M9", 278.350, 74.960],
    ["M9", 38.350, 112.960],
    ["M9", 38.350, 116.960],
    ["M9", 38.350, 120.960],
    ["M9", 38.350, 124.960],
    ["M9", 33.550, 112.960],
    ["M9", 33.550, 116.960],
    ["M9", 33.550, 120.960],
    ["M9", 33.550, 124.960],
    ["M9", 28.750, 112.960],
    ["M9", 28.750, 116.960],
    ["M9", 28.750, 120.960],
    ["M9", 28.750, 124.960],
    ["M9", 134.350, 112.960],
    ["M9", 134.350, 116.960],
    ["M9", 134.350, 120.960],
    ["M9", 134.350, 124.960],
    ["M9", 129.550, 112.960],
    ["M9", 129.550, 116.960],
    ["M9", 129.550, 120.960],
    ["M9", 129.550, 124.960],
    ["M9", 124.750, 112.960],
    ["M9", 124.750, 116.960],
    ["M9", 124.750, 120.960],
    ["M9", 124.750, 124.960],
    ["M9", 235.150, 112.960],
    ["M9", 235.150, 116.960],
    ["M9", 235.150, 120.960],
    ["M9", 235.150, 124.960],
    ["M9", 230.350, 112.960],
    ["M9", 230.350, 116.960],
    ["M9", 230.350, 120.960],
    ["M9", 230.350, 124.960],
    ["M9", 225.550, 112.960],
    ["M9", 225.550, 116.960],
    ["M9", 225.550, 120.960],
    ["M9", 225.550, 124.960],
    ["M9", 86.350, 162.960],
    ["M9", 86.350, 166.960],
    ["M9", 86.350, 170.960],
    ["M9", 86.350, 174.960],
    ["M9", 81.550, 162.960],
    ["M9", 81.550, 166.960],
    ["M9", 81.550, 170.960],
    ["M9", 81.550, 174.960],
    ["M9", 76.750, 162.960],
    ["M9", 76.750, 166.960],
    ["M9", 76.750, 170.960],
    ["M9", 76.750, 174.960],
    ["M9", 187.150, 162.960],
    ["M9", 187.150, 166.960],
    ["M9", 187.150, 170.960],
    ["M9", 187.150, 174.960],
    ["M9", 182.350, 162.960],
    ["M9", 182.350, 166.960],
    ["M9", 182.350, 170.960],
    ["M9", 182.350, 174.960],
    ["M9", 177.550, 162.960],
    ["M9", 177.550, 166.960],
    ["M9", 177.550, 170.960],
    ["M9", 177.550, 174.960],
    ["M9", 287.950, 162.960],
    ["M9", 287.950, 166.960],
    ["M9", 287.950, 170.960],
    ["M9", 287.950, 174.960],
    ["M9", 283.150, 162.960],
    ["M9", 283.150, 166.960],
    ["M9", 283.150, 170.960],
    ["M9", 283.150, 174.960],
    ["M9", 278.350, 162.960],
    ["M9", 278.350, 166.960],
    ["M9", 278.350, 170.960],
    ["M9", 278.350, 174.960],
]
sources.VSS = [
    ["M9", 88.750, 12.960],
    ["M9", 88.750, 16.960],
    ["M9", 88.750, 20.960],
    ["M9", 88.750, 24.960],
    ["M9", 83.950, 12.960],
    ["M9", 83.950, 16.960],
    ["M9", 83.950, 20.960],
    ["M9", 83.950, 24.960],
    ["M9", 79.150, 12.960],
    ["M9", 79.150, 16.960],
    ["M9", 79.150, 20.960],
    ["M9", 79.150, 24.960],
    ["M9", 74.350, 12.960],
    ["M9", 74.350, 16.960],
    ["M9", 74.350, 20.960],
    ["M9", 74.350, 24.960],
    ["M9", 184.750, 12.960],
    ["M9", 184.750, 16.960],
    ["M9", 184.750, 20.960],
    ["M9", 184.750, 24.960],
    ["M9", 179.950, 12.960],
    ["M9", 179.950, 16.960],
    ["M9", 179.950, 20.960],
    ["M9", 179.950, 24.960],
    ["M9", 175.150, 12.960],
    ["M9", 175.150, 16.960],
    ["M9", 175.150, 20.960],
    ["M9", 175.150, 24.960],
    ["M9", 285.550, 12.960],
    ["M9", 285.550, 16.960],
    ["M9", 285.550, 20.960],
    ["M9", 285.550, 24.960],
    ["M9", 280.750, 12.960],
    ["M9", 280.750, 16.960],
    ["M9", 280.750, 20.960],
    ["M9", 280.750, 24.960],
    ["M9", 275.950, 12.960],
    ["M9", 275.950, 16.960],
    ["M9", 275.950, 20.960],
    ["M9", 275.950, 24.960],
    ["M9", 35.950, 62.960],
    ["M9", 35.950, 66.960],
    ["M9", 35.950, 70.960],
    ["M9", 35.950, 74.960],
    ["M9", 31.150, 62.960],
    ["M9", 31.150, 66.960],
    ["M9", 31.150, 70.960],
    ["M9", 31.150, 74.960],
    ["M9", 26.350, 62.960],
    ["M9", 26.350, 66.960],
    ["M9", 26.350, 70.960],
    ["M9", 26.350, 74.960],
    ["M9", 136.750, 62.960],
    ["M9", 136.750, 66.960],
    ["M9", 136.750, 70.960],
    ["M9", 136.750, 74.960],
    ["M9", 131.950, 62.960],
    ["M9", 131.950, 66.960],
    ["M9", 131.950, 70.960],
    ["M9", 131.950, 74.960],
    ["M9", 127.150, 62.960],
    ["M9", 127.150, 66.960],
    ["M9", 127.150, 70.960],
    ["M9", 127.150, 74.960],
    ["M9", 237.550, 62.960],
    ["M9", 237.550, 66.960],
    ["M9", 237.550, 70.960],
    ["M9", 237.550, 74.960],
    ["M9", 232.750, 62.960],
    ["M9", 232.750, 66.960],
    ["M9", 232.750, 70.960],
    ["M9", 232.750, 74.960],
    ["M9", 227.950, 62.960],
    ["M9", 227.950, 66.960],
    ["M9", 227.950, 70.960],
    ["M9", 227.950, 74.960],
    ["M9", 88.750, 112.960],
    ["M9", 88.750, 116.960],
    ["M9", 88.750, 120.960],
    ["M9", 88.750, 124.960],
    ["M9", 83.950, 112.960],
    ["M9", 83.950, 116.960],
    ["M9", 83.950, 120.960],
    ["M9", 83.950, 124.960],
    ["M9", 79.150, 112.960],
    ["M9", 79.150, 116.960],
    ["M9", 79.150, 120.960],
    ["M9", 79.150, 124.960],
    ["M9", 74.350, 112.960],
    ["M9", 74.350, 116.960],
    ["M9", 74.350, 120.960],
    ["M9", 74.350, 124.960],
    ["M9", 184.750, 112.960],
    ["M9", 184.750, 116.960],
    ["M9", 184.750, 120.960],
    ["M9", 184.750, 124.960],
    ["M9", 179.950, 112.960],
    ["M9", 179.950, 116.960],
    ["M9", 179.950, 120.960],
    ["M9", 179.950, 124.960],
    ["M9", 175.150, 112.960],
    ["M9", 175.150, 116.960],
    ["M9", 175.150, 120.960],
    ["M9", 175.150, 124.960],
    ["M9", 285.550, 112.960],
    ["M9", 285.550, 116.960],
    ["M9", 285.550, 120.960],
    ["M9", 285.550, 124.960],
    ["M9", 280.750, 112.960],
    ["M9", 280.750, 116.960],
    ["M9", 280.750, 120.960],
    ["M9", 280.750, 124.960],
    ["M9", 275.950, 112.960],
    ["M9", 275.950, 116.960],
    ["M9", 275.950, 120.960],
    ["M9", 275.950, 124.960],
    ["M9", 35.950, 162.960],
    ["M9", 35.950, 166.960],
    ["M9", 35.950, 170.960],
    ["M9", 35.950, 174.960],
    ["M9", 31.150, 162.960],
    ["M9", 31.150, 166.960],
    ["M9", 31.150, 170.960],
    ["M9", 31.150, 174.960],
    ["M9", 26.350, 162.960],
    ["M9", 26.350, 166.960],
    ["M9", 26.350, 170.960],
    ["M9", 26.350, 174.960],
    ["M9", 136.750, 162.960],
    ["M9", 136.750, 166.960],
    ["M9", 136.750, 170.960],
    ["M9", 136.750, 174.960],
    ["M9", 131.950, 162.960],
    ["M9", 131.950, 166.960],
    ["M9", 131.950, 170.960],
    ["M9", 131.950, 174.960],
    ["M9", 127.150, 162.960],
    ["M9", 127.150, 166.960],
    ["M9", 127.150, 170.960],
    ["M9", 127.150, 174.960],
    ["M9", 237.550, 162.960],
    ["M9", 237.550, 166.960],
    ["M9", 237.550, 170.960],
    ["M9", 237.550, 174.960],
    ["M9", 232.750, 162.960],
    ["M9", 232.750, 166.960],
    ["M9", 232.750, 170.960],
    ["M9", 232.750, 174.960],
    ["M9", 227.950, 162.960],
    ["M9", 227.950, 166.960],
    ["M9", 227.950, 170.960],
    ["M9", 227.950, 174.960],
]
