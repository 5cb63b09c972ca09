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
    ["M9", 28.750, 7.290],
    ["M9", 28.750, 11.290],
    ["M9", 28.750, 15.290],
    ["M9", 28.750, 19.290],
    ["M9", 23.950, 7.290],
    ["M9", 23.950, 11.290],
    ["M9", 23.950, 15.290],
    ["M9", 23.950, 19.290],
    ["M9", 19.150, 7.290],
    ["M9", 19.150, 11.290],
    ["M9", 19.150, 15.290],
    ["M9", 19.150, 19.290],
    ["M9", 124.750, 7.290],
    ["M9", 124.750, 11.290],
    ["M9", 124.750, 15.290],
    ["M9", 124.750, 19.290],
    ["M9", 119.950, 7.290],
    ["M9", 119.950, 11.290],
    ["M9", 119.950, 15.290],
    ["M9", 119.950, 19.290],
    ["M9", 115.150, 7.290],
    ["M9", 115.150, 11.290],
    ["M9", 115.150, 15.290],
    ["M9", 115.150, 19.290],
    ["M9", 225.550, 7.290],
    ["M9", 225.550, 11.290],
    ["M9", 225.550, 15.290],
    ["M9", 225.550, 19.290],
    ["M9", 220.750, 7.290],
    ["M9", 220.750, 11.290],
    ["M9", 220.750, 15.290],
    ["M9", 220.750, 19.290],
    ["M9", 215.950, 7.290],
    ["M9", 215.950, 11.290],
    ["M9", 215.950, 15.290],
    ["M9", 215.950, 19.290],
    ["M9", 76.750, 57.290],
    ["M9", 76.750, 61.290],
    ["M9", 76.750, 65.290],
    ["M9", 76.750, 69.290],
    ["M9", 71.950, 57.290],
    ["M9", 71.950, 61.290],
    ["M9", 71.950, 65.290],
    ["M9", 71.950, 69.290],
    ["M9", 67.150, 57.290],
    ["M9", 67.150, 61.290],
    ["M9", 67.150, 65.290],
    ["M9", 67.150, 69.290],
    ["M9", 177.550, 57.290],
    ["M9", 177.550, 61.290],
    ["M9", 177.550, 65.290],
    ["M9", 177.550, 69.290],
    ["M9", 172.750, 57.290],
    ["M9", 172.750, 61.290],
    ["M9", 172.750, 65.290],
    ["M9", 172.750, 69.290],
    ["M9", 167.950, 57.290],
    ["M9", 167.950, 61.290],
    ["M9", 167.950, 65.290],
    ["M9", 167.950, 69.290],
    ["M9", 278.350, 57.290],
    ["M9", 278.350, 61.290],
    ["M9", 278.350, 65.290],
    ["M9", 278.350, 69.290],
    ["M9", 273.550, 57.290],
    ["M9", 273.550, 61.290],
    ["M9", 273.550, 65.290],
    ["M9", 273.550, 69.290],
    ["M9", 268.750, 57.290],
    ["M9", 268.750, 61.290],
    ["M9", 268.750, 65.290],
    ["M9", 268.750, 69.290],
    ["M9", 28.750, 107.290],
    ["M9", 28.750, 111.290],
    ["M9", 28.750, 115.290],
    ["M9", 28.750, 119.290],
    ["M9", 23.950, 107.290],
    ["M9", 23.950, 111.290],
    ["M9", 23.950, 115.290],
    ["M9", 23.950, 119.290],
    ["M9", 19.150, 107.290],
    ["M9", 19.150, 111.290],
    ["M9", 19.150, 115.290],
    ["M9", 19.150, 119.290],
    ["M9", 124.750, 107.290],
    ["M9", 124.750, 111.290],
    ["M9", 124.750, 115.290],
    ["M9", 124.750, 119.290],
    ["M9", 119.950, 107.290],
    ["M9", 119.950, 111.290],
    ["M9", 119.950, 115.290],
    ["M9", 119.950, 119.290],
    ["M9", 115.150, 107.290],
    ["M9", 115.150, 111.290],
    ["M9", 115.150, 115.290],
    ["M9", 115.150, 119.290],
    ["M9", 225.550, 107.290],
    ["M9", 225.550, 111.290],
    ["M9", 225.550, 115.290],
    ["M9", 225.550, 119.290],
    ["M9", 220.750, 107.290],
    ["M9", 220.750, 111.290],
    ["M9", 220.750, 115.290],
    ["M9", 220.750, 119.290],
    ["M9", 215.950, 107.290],
    ["M9", 215.950, 111.290],
    ["M9", 215.950, 115.290],
    ["M9", 215.950, 119.290],
    ["M9", 76.750, 157.290],
    ["M9", 76.750, 161.290],
    ["M9", 76.750, 165.290],
    ["M9", 76.750, 169.290],
    ["M9", 71.950, 157.290],
    ["M9", 71.950, 161.290],
    ["M9", 71.950, 165.290],
    ["M9", 71.950, 169.290],
    ["M9", 67.150, 157.290],
    ["M9", 67.150, 161.290],
    ["M9", 67.150, 165.290],
    ["M9", 67.150, 169.290],
    ["M9", 177.550, 157.290],
    ["M9", 177.550, 161.290],
    ["M9", 177.550, 165.290],
    ["M9", 177.550, 169.290],
    ["M9", 172.750, 157.290],
    ["M9", 172.750, 161.290],
    ["M9", 172.750, 165.290],
    ["M9", 172.750, 169.290],
    ["M9", 167.950, 157.290],
    ["M9", 167.950, 161.290],
    ["M9", 167.950, 165.290],
    ["M9", 167.950, 169.290],
    ["M9", 278.350, 157.290],
    ["M9", 278.350, 161.290],
    ["M9", 278.350, 165.290],
    ["M9", 278.350, 169.290],
    ["M9", 273.550, 157.290],
    ["M9", 273.550, 161.290],
    ["M9", 273.550, 165.290],
    ["M9", 273.550, 169.290],
    ["M9", 268.750, 157.290],
    ["M9", 268.750, 161.290],
    ["M9", 268.750, 165.290],
    ["M9", 268.750, 169.290],
]
sources.VSS = [
    ["M9", 79.150, 7.290],
    ["M9", 79.150, 11.290],
    ["M9", 79.150, 15.290],
    ["M9", 79.150, 19.290],
    ["M9", 74.350, 7.290],
    ["M9", 74.350, 11.290],
    ["M9", 74.350, 15.290],
    ["M9", 74.350, 19.290],
    ["M9", 69.550, 7.290],
    ["M9", 69.550, 11.290],
    ["M9", 69.550, 15.290],
    ["M9", 69.550, 19.290],
    ["M9", 175.150, 7.290],
    ["M9", 175.150, 11.290],
    ["M9", 175.150, 15.290],
    ["M9", 175.150, 19.290],
    ["M9", 170.350, 7.290],
    ["M9", 170.350, 11.290],
    ["M9", 170.350, 15.290],
    ["M9", 170.350, 19.290],
    ["M9", 165.550, 7.290],
    ["M9", 165.550, 11.290],
    ["M9", 165.550, 15.290],
    ["M9", 165.550, 19.290],
    ["M9", 275.950, 7.290],
    ["M9", 275.950, 11.290],
    ["M9", 275.950, 15.290],
    ["M9", 275.950, 19.290],
    ["M9", 271.150, 7.290],
    ["M9", 271.150, 11.290],
    ["M9", 271.150, 15.290],
    ["M9", 271.150, 19.290],
    ["M9", 266.350, 7.290],
    ["M9", 266.350, 11.290],
    ["M9", 266.350, 15.290],
    ["M9", 266.350, 19.290],
    ["M9", 26.350, 57.290],
    ["M9", 26.350, 61.290],
    ["M9", 26.350, 65.290],
    ["M9", 26.350, 69.290],
    ["M9", 21.550, 57.290],
    ["M9", 21.550, 61.290],
    ["M9", 21.550, 65.290],
    ["M9", 21.550, 69.290],
    ["M9", 16.750, 57.290],
    ["M9", 16.750, 61.290],
    ["M9", 16.750, 65.290],
    ["M9", 16.750, 69.290],
    ["M9", 127.150, 57.290],
    ["M9", 127.150, 61.290],
    ["M9", 127.150, 65.290],
    ["M9", 127.150, 69.290],
    ["M9", 122.350, 57.290],
    ["M9", 122.350, 61.290],
    ["M9", 122.350, 65.290],
    ["M9", 122.350, 69.290],
    ["M9", 117.550, 57.290],
    ["M9", 117.550, 61.290],
    ["M9", 117.550, 65.290],
    ["M9", 117.550, 69.290],
    ["M9", 227.950, 57.290],
    ["M9", 227.950, 61.290],
    ["M9", 227.950, 65.290],
    ["M9", 227.950, 69.290],
    ["M9", 223.150, 57.290],
    ["M9", 223.150, 61.290],
    ["M9", 223.150, 65.290],
    ["M9", 223.150, 69.290],
    ["M9", 218.350, 57.290],
    ["M9", 218.350, 61.290],
    ["M9", 218.350, 65.290],
    ["M9", 218.350, 69.290],
    ["M9", 79.150, 107.290],
    ["M9", 79.150, 111.290],
    ["M9", 79.150, 115.290],
    ["M9", 79.150, 119.290],
    ["M9", 74.350, 107.290],
    ["M9", 74.350, 111.290],
    ["M9", 74.350, 115.290],
    ["M9", 74.350, 119.290],
    ["M9", 69.550, 107.290],
    ["M9", 69.550, 111.290],
    ["M9", 69.550, 115.290],
    ["M9", 69.550, 119.290],
    ["M9", 175.150, 107.290],
    ["M9", 175.150, 111.290],
    ["M9", 175.150, 115.290],
    ["M9", 175.150, 119.290],
    ["M9", 170.350, 107.290],
    ["M9", 170.350, 111.290],
    ["M9", 170.350, 115.290],
    ["M9", 170.350, 119.290],
    ["M9", 165.550, 107.290],
    ["M9", 165.550, 111.290],
    ["M9", 165.550, 115.290],
    ["M9", 165.550, 119.290],
    ["M9", 275.950, 107.290],
    ["M9", 275.950, 111.290],
    ["M9", 275.950, 115.290],
    ["M9", 275.950, 119.290],
    ["M9", 271.150, 107.290],
    ["M9", 271.150, 111.290],
    ["M9", 271.150, 115.290],
    ["M9", 271.150, 119.290],
    ["M9", 266.350, 107.290],
    ["M9", 266.350, 111.290],
    ["M9", 266.350, 115.290],
    ["M9", 266.350, 119.290],
    ["M9", 26.350, 157.290],
    ["M9", 26.350, 161.290],
    ["M9", 26.350, 165.290],
    ["M9", 26.350, 169.290],
    ["M9", 21.550, 157.290],
    ["M9", 21.550, 161.290],
    ["M9", 21.550, 165.290],
    ["M9", 21.550, 169.290],
    ["M9", 16.750, 157.290],
    ["M9", 16.750, 161.290],
    ["M9", 16.750, 165.290],
    ["M9", 16.750, 169.290],
    ["M9", 127.150, 157.290],
    ["M9", 127.150, 161.290],
    ["M9", 127.150, 165.290],
    ["M9", 127.150, 169.290],
    ["M9", 122.350, 157.290],
    ["M9", 122.350, 161.290],
    ["M9", 122.350, 165.290],
    ["M9", 122.350, 169.290],
    ["M9", 117.550, 157.290],
    ["M9", 117.550, 161.290],
    ["M9", 117.550, 165.290],
    ["M9", 117.550, 169.290],
    ["M9", 227.950, 157.290],
    ["M9", 227.950, 161.290],
    ["M9", 227.950, 165.290],
    ["M9", 227.950, 169.290],
    ["M9", 223.150, 157.290],
    ["M9", 223.150, 161.290],
    ["M9", 223.150, 165.290],
    ["M9", 223.150, 169.290],
    ["M9", 218.350, 157.290],
    ["M9", 218.350, 161.290],
    ["M9", 218.350, 165.290],
    ["M9", 218.350, 169.290],
]
