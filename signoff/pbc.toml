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
    ["M9", 23.950, 4.050],
    ["M9", 23.950, 8.050],
    ["M9", 23.950, 12.050],
    ["M9", 23.950, 16.050],
    ["M9", 19.150, 4.050],
    ["M9", 19.150, 8.050],
    ["M9", 19.150, 12.050],
    ["M9", 19.150, 16.050],
    ["M9", 14.350, 4.050],
    ["M9", 14.350, 8.050],
    ["M9", 14.350, 12.050],
    ["M9", 14.350, 16.050],
    ["M9", 9.550, 4.050],
    ["M9", 9.550, 8.050],
    ["M9", 9.550, 12.050],
    ["M9", 9.550, 16.050],
    ["M9", 119.950, 4.050],
    ["M9", 119.950, 8.050],
    ["M9", 119.950, 12.050],
    ["M9", 119.950, 16.050],
    ["M9", 115.150, 4.050],
    ["M9", 115.150, 8.050],
    ["M9", 115.150, 12.050],
    ["M9", 115.150, 16.050],
    ["M9", 110.350, 4.050],
    ["M9", 110.350, 8.050],
    ["M9", 110.350, 12.050],
    ["M9", 110.350, 16.050],
    ["M9", 220.750, 4.050],
    ["M9", 220.750, 8.050],
    ["M9", 220.750, 12.050],
    ["M9", 220.750, 16.050],
    ["M9", 215.950, 4.050],
    ["M9", 215.950, 8.050],
    ["M9", 215.950, 12.050],
    ["M9", 215.950, 16.050],
    ["M9", 211.150, 4.050],
    ["M9", 211.150, 8.050],
    ["M9", 211.150, 12.050],
    ["M9", 211.150, 16.050],
    ["M9", 71.950, 54.050],
    ["M9", 71.950, 58.050],
    ["M9", 71.950, 62.050],
    ["M9", 71.950, 66.050],
    ["M9", 67.150, 54.050],
    ["M9", 67.150, 58.050],
    ["M9", 67.150, 62.050],
    ["M9", 67.150, 66.050],
    ["M9", 62.350, 54.050],
    ["M9", 62.350, 58.050],
    ["M9", 62.350, 62.050],
    ["M9", 62.350, 66.050],
    ["M9", 172.750, 54.050],
    ["M9", 172.750, 58.050],
    ["M9", 172.750, 62.050],
    ["M9", 172.750, 66.050],
    ["M9", 167.950, 54.050],
    ["M9", 167.950, 58.050],
    ["M9", 167.950, 62.050],
    ["M9", 167.950, 66.050],
    ["M9", 163.150, 54.050],
    ["M9", 163.150, 58.050],
    ["M9", 163.150, 62.050],
    ["M9", 163.150, 66.050],
    ["M9", 273.550, 54.050],
    ["M9", 273.550, 58.050],
    ["M9", 273.550, 62.050],
    ["M9", 273.550, 66.050],
    ["M9", 268.750, 54.050],
    ["M9", 268.750, 58.050],
    ["M9", 268.750, 62.050],
    ["M9", 268.750, 66.050],
    ["M9", 263.950, 54.050],
    ["M9", 263.950, 58.050],
    ["M9", 263.950, 62.050],
    ["M9", 263.950, 66.050],
    ["M9", 23.950, 104.050],
    ["M9", 23.950, 108.050],
    ["M9", 23.950, 112.050],
    ["M9", 23.950, 116.050],
    ["M9", 19.150, 104.050],
    ["M9", 19.150, 108.050],
    ["M9", 19.150, 112.050],
    ["M9", 19.150, 116.050],
    ["M9", 14.350, 104.050],
    ["M9", 14.350, 108.050],
    ["M9", 14.350, 112.050],
    ["M9", 14.350, 116.050],
    ["M9", 9.550, 104.050],
    ["M9", 9.550, 108.050],
    ["M9", 9.550, 112.050],
    ["M9", 9.550, 116.050],
    ["M9", 119.950, 104.050],
    ["M9", 119.950, 108.050],
    ["M9", 119.950, 112.050],
    ["M9", 119.950, 116.050],
    ["M9", 115.150, 104.050],
    ["M9", 115.150, 108.050],
    ["M9", 115.150, 112.050],
    ["M9", 115.150, 116.050],
    ["M9", 110.350, 104.050],
    ["M9", 110.350, 108.050],
    ["M9", 110.350, 112.050],
    ["M9", 110.350, 116.050],
    ["M9", 220.750, 104.050],
    ["M9", 220.750, 108.050],
    ["M9", 220.750, 112.050],
    ["M9", 220.750, 116.050],
    ["M9", 215.950, 104.050],
    ["M9", 215.950, 108.050],
    ["M9", 215.950, 112.050],
    ["M9", 215.950, 116.050],
    ["M9", 211.150, 104.050],
    ["M9", 211.150, 108.050],
    ["M9", 211.150, 112.050],
    ["M9", 211.150, 116.050],
    ["M9", 71.950, 154.050],
    ["M9", 71.950, 158.050],
    ["M9", 71.950, 162.050],
    ["M9", 71.950, 166.050],
    ["M9", 67.150, 154.050],
    ["M9", 67.150, 158.050],
    ["M9", 67.150, 162.050],
    ["M9", 67.150, 166.050],
    ["M9", 62.350, 154.050],
    ["M9", 62.350, 158.050],
    ["M9", 62.350, 162.050],
    ["M9", 62.350, 166.050],
    ["M9", 172.750, 154.050],
    ["M9", 172.750, 158.050],
    ["M9", 172.750, 162.050],
    ["M9", 172.750, 166.050],
    ["M9", 167.950, 154.050],
    ["M9", 167.950, 158.050],
    ["M9", 167.950, 162.050],
    ["M9", 167.950, 166.050],
    ["M9", 163.150, 154.050],
    ["M9", 163.150, 158.050],
    ["M9", 163.150, 162.050],
    ["M9", 163.150, 166.050],
    ["M9", 273.550, 154.050],
    ["M9", 273.550, 158.050],
    ["M9", 273.550, 162.050],
    ["M9", 273.550, 166.050],
    ["M9", 268.750, 154.050],
    ["M9", 268.750, 158.050],
    ["M9", 268.750, 162.050],
    ["M9", 268.750, 166.050],
    ["M9", 263.950, 154.050],
    ["M9", 263.950, 158.050],
    ["M9", 263.950, 162.050],
    ["M9", 263.950, 166.050],
]
sources.VSS = [
    ["M9", 69.550, 4.050],
    ["M9", 69.550, 8.050],
    ["M9", 69.550, 12.050],
    ["M9", 69.550, 16.050],
    ["M9", 64.750, 4.050],
    ["M9", 64.750, 8.050],
    ["M9", 64.750, 12.050],
    ["M9", 64.750, 16.050],
    ["M9", 59.950, 4.050],
    ["M9", 59.950, 8.050],
    ["M9", 59.950, 12.050],
    ["M9", 59.950, 16.050],
    ["M9", 170.350, 4.050],
    ["M9", 170.350, 8.050],
    ["M9", 170.350, 12.050],
    ["M9", 170.350, 16.050],
    ["M9", 165.550, 4.050],
    ["M9", 165.550, 8.050],
    ["M9", 165.550, 12.050],
    ["M9", 165.550, 16.050],
    ["M9", 160.750, 4.050],
    ["M9", 160.750, 8.050],
    ["M9", 160.750, 12.050],
    ["M9", 160.750, 16.050],
    ["M9", 271.150, 4.050],
    ["M9", 271.150, 8.050],
    ["M9", 271.150, 12.050],
    ["M9", 271.150, 16.050],
    ["M9", 266.350, 4.050],
    ["M9", 266.350, 8.050],
    ["M9", 266.350, 12.050],
    ["M9", 266.350, 16.050],
    ["M9", 261.550, 4.050],
    ["M9", 261.550, 8.050],
    ["M9", 261.550, 12.050],
    ["M9", 261.550, 16.050],
    ["M9", 21.550, 54.050],
    ["M9", 21.550, 58.050],
    ["M9", 21.550, 62.050],
    ["M9", 21.550, 66.050],
    ["M9", 16.750, 54.050],
    ["M9", 16.750, 58.050],
    ["M9", 16.750, 62.050],
    ["M9", 16.750, 66.050],
    ["M9", 11.950, 54.050],
    ["M9", 11.950, 58.050],
    ["M9", 11.950, 62.050],
    ["M9", 11.950, 66.050],
    ["M9", 122.350, 54.050],
    ["M9", 122.350, 58.050],
    ["M9", 122.350, 62.050],
    ["M9", 122.350, 66.050],
    ["M9", 117.550, 54.050],
    ["M9", 117.550, 58.050],
    ["M9", 117.550, 62.050],
    ["M9", 117.550, 66.050],
    ["M9", 112.750, 54.050],
    ["M9", 112.750, 58.050],
    ["M9", 112.750, 62.050],
    ["M9", 112.750, 66.050],
    ["M9", 223.150, 54.050],
    ["M9", 223.150, 58.050],
    ["M9", 223.150, 62.050],
    ["M9", 223.150, 66.050],
    ["M9", 218.350, 54.050],
    ["M9", 218.350, 58.050],
    ["M9", 218.350, 62.050],
    ["M9", 218.350, 66.050],
    ["M9", 213.550, 54.050],
    ["M9", 213.550, 58.050],
    ["M9", 213.550, 62.050],
    ["M9", 213.550, 66.050],
    ["M9", 69.550, 104.050],
    ["M9", 69.550, 108.050],
    ["M9", 69.550, 112.050],
    ["M9", 69.550, 116.050],
    ["M9", 64.750, 104.050],
    ["M9", 64.750, 108.050],
    ["M9", 64.750, 112.050],
    ["M9", 64.750, 116.050],
    ["M9", 59.950, 104.050],
    ["M9", 59.950, 108.050],
    ["M9", 59.950, 112.050],
    ["M9", 59.950, 116.050],
    ["M9", 170.350, 104.050],
    ["M9", 170.350, 108.050],
    ["M9", 170.350, 112.050],
    ["M9", 170.350, 116.050],
    ["M9", 165.550, 104.050],
    ["M9", 165.550, 108.050],
    ["M9", 165.550, 112.050],
    ["M9", 165.550, 116.050],
    ["M9", 160.750, 104.050],
    ["M9", 160.750, 108.050],
    ["M9", 160.750, 112.050],
    ["M9", 160.750, 116.050],
    ["M9", 271.150, 104.050],
    ["M9", 271.150, 108.050],
    ["M9", 271.150, 112.050],
    ["M9", 271.150, 116.050],
    ["M9", 266.350, 104.050],
    ["M9", 266.350, 108.050],
    ["M9", 266.350, 112.050],
    ["M9", 266.350, 116.050],
    ["M9", 261.550, 104.050],
    ["M9", 261.550, 108.050],
    ["M9", 261.550, 112.050],
    ["M9", 261.550, 116.050],
    ["M9", 21.550, 154.050],
    ["M9", 21.550, 158.050],
    ["M9", 21.550, 162.050],
    ["M9", 21.550, 166.050],
    ["M9", 16.750, 154.050],
    ["M9", 16.750, 158.050],
    ["M9", 16.750, 162.050],
    ["M9", 16.750, 166.050],
    ["M9", 11.950, 154.050],
    ["M9", 11.950, 158.050],
    ["M9", 11.950, 162.050],
    ["M9", 11.950, 166.050],
    ["M9", 122.350, 154.050],
    ["M9", 122.350, 158.050],
    ["M9", 122.350, 162.050],
    ["M9", 122.350, 166.050],
    ["M9", 117.550, 154.050],
    ["M9", 117.550, 158.050],
    ["M9", 117.550, 162.050],
    ["M9", 117.550, 166.050],
    ["M9", 112.750, 154.050],
    ["M9", 112.750, 158.050],
    ["M9", 112.750, 162.050],
    ["M9", 112.750, 166.050],
    ["M9", 223.150, 154.050],
    ["M9", 223.150, 158.050],
    ["M9", 223.150, 162.050],
    ["M9", 223.150, 166.050],
    ["M9", 218.350, 154.050],
    ["M9", 218.350, 158.050],
    ["M9", 218.350, 162.050],
    ["M9", 218.350, 166.050],
    ["M9", 213.550, 154.050],
    ["M9", 213.550, 158.050],
    ["M9", 213.550, 162.050],
    ["M9", 213.550, 166.050],
]
