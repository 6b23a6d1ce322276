# What every sign-off configuration of the binner shares: macros, scan, crossings
# Platform and modes: signoff/binner_release.toml for releases 1.0.4 and 1.1, the grade's own file for binner_fast

# plain-write models of the kit's macros
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and their chains stitched by the physical flow"

[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "outside resets, each taken through its own synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_register_port.request_level_reg", "u_register_file.ack_level_reg"]
reason = "request and acknowledge levels of the register port's four-phase handshake"

[[crossing]]
scheme = "qualified"
from = ["u_register_port.request_addr[*]_reg", "u_register_port.request_wdata[*]_reg", "u_register_port.request_we_reg"]
reason = "held in cfg_clk flops, unchanged while the synchronized request is high"

[[crossing]]
scheme = "qualified"
from = ["u_register_file.read_data[*]_reg"]
reason = "held in a clk register, unchanged while the synchronized acknowledge is high"

# vertex beat bits above the frame-end flag are not defined by the interface
[[allow]]
what = "unread_input"
names = ["vtx_tdata[43]", "vtx_tdata[44]", "vtx_tdata[45]", "vtx_tdata[46]", "vtx_tdata[47]", "vtx_tdata[48]", "vtx_tdata[49]", "vtx_tdata[50]", "vtx_tdata[51]", "vtx_tdata[52]", "vtx_tdata[53]", "vtx_tdata[54]", "vtx_tdata[55]", "vtx_tdata[56]", "vtx_tdata[57]", "vtx_tdata[58]", "vtx_tdata[59]", "vtx_tdata[60]", "vtx_tdata[61]", "vtx_tdata[62]", "vtx_tdata[63]", "vtx_tdata[64]", "vtx_tdata[65]", "vtx_tdata[66]", "vtx_tdata[67]", "vtx_tdata[68]", "vtx_tdata[69]", "vtx_tdata[70]", "vtx_tdata[71]", "vtx_tdata[72]", "vtx_tdata[73]", "vtx_tdata[74]", "vtx_tdata[75]", "vtx_tdata[76]", "vtx_tdata[77]", "vtx_tdata[78]", "vtx_tdata[79]", "vtx_tdata[80]", "vtx_tdata[81]", "vtx_tdata[82]", "vtx_tdata[83]", "vtx_tdata[84]", "vtx_tdata[85]", "vtx_tdata[86]", "vtx_tdata[87]", "vtx_tdata[88]", "vtx_tdata[89]", "vtx_tdata[90]", "vtx_tdata[91]", "vtx_tdata[92]", "vtx_tdata[93]", "vtx_tdata[94]", "vtx_tdata[95]", "vtx_tdata[96]", "vtx_tdata[97]", "vtx_tdata[98]", "vtx_tdata[99]", "vtx_tdata[100]", "vtx_tdata[101]", "vtx_tdata[102]", "vtx_tdata[103]", "vtx_tdata[104]", "vtx_tdata[105]", "vtx_tdata[106]", "vtx_tdata[107]", "vtx_tdata[108]", "vtx_tdata[109]", "vtx_tdata[110]", "vtx_tdata[111]", "vtx_tdata[112]", "vtx_tdata[113]", "vtx_tdata[114]", "vtx_tdata[115]", "vtx_tdata[116]", "vtx_tdata[117]", "vtx_tdata[118]", "vtx_tdata[119]", "vtx_tdata[120]", "vtx_tdata[121]", "vtx_tdata[122]", "vtx_tdata[123]", "vtx_tdata[124]", "vtx_tdata[125]", "vtx_tdata[126]", "vtx_tdata[127]"]
reason = "the interface ignores these bits of the vertex beat"
