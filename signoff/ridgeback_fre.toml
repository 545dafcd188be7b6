include = "signoff/ridgeback_fre.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/synth/ridgeback_fre.v"
odb = "build/final/ridgeback_fre.odb"
gds = "build/final/ridgeback_fre.gds"

[[mode]]
name = "func"
sdc = ["constraints/ridgeback_fre.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ridgeback_fre.shift.sdc"]

# the specification gives the scan ports a budget in shift only; in func they
# carry no data, and scan_out keeps 200 ps because every chain ends on a
# falling-edge flop
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.2]

[[macro]]
name = "fakeram7_256x256"
model = ["models/fakeram7_256x256.v"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

# the reset pins are asynchronous, and each enters a two-register fre_sync
[[crossing]]
scheme = "reset"
from = ["rst_n", "rst_axil_n"]
reason = "asynchronous reset pins, each synchronized by two registers in its own domain before it resets anything"

# ports that the specification leaves constant or unread
[[allow]]
what = "constant_output"
names = ["axil_bresp[0]", "axil_rresp[0]", "fault_record[60]", "fault_record[61]", "fault_record[62]", "fault_record[63]", "fault_record[64]", "fault_record[65]", "fault_record[66]", "fault_record[67]", "fault_record[68]", "fault_record[69]", "fault_record[70]", "fault_record[71]", "fault_record[72]", "fault_record[73]", "fault_record[74]", "fault_record[75]", "fault_record[76]", "fault_record[77]", "fault_record[78]", "fault_record[79]", "fault_record[80]", "fault_record[81]", "fault_record[82]", "fault_record[83]", "fault_record[84]", "fault_record[85]", "fault_record[86]", "fault_record[87]", "fault_record[88]", "fault_record[89]", "fault_record[90]", "fault_record[91]", "fault_record[92]", "fault_record[93]", "fault_record[94]", "fault_record[95]", "fault_record[96]", "fault_record[97]", "fault_record[98]", "fault_record[99]", "fault_record[100]", "fault_record[101]", "fault_record[102]", "fault_record[103]", "fault_record[104]", "fault_record[105]", "fault_record[106]", "fault_record[107]", "fault_record[108]", "fault_record[109]", "fault_record[110]", "fault_record[111]", "fault_record[112]", "fault_record[113]", "fault_record[114]", "fault_record[115]", "fault_record[116]", "fault_record[117]", "fault_record[118]", "fault_record[119]", "fault_record[120]", "fault_record[121]", "fault_record[122]", "fault_record[123]", "fault_record[124]", "fault_record[125]", "fault_record[126]", "fault_record[127]"]
reason = "the slave answers OKAY or SLVERR only, so bit 0 of each response is zero, and fault record bits 127:60 are reserved and zero"

[[allow]]
what = "unread_input"
names = ["axil_awaddr[0]", "axil_awaddr[1]", "axil_araddr[0]", "axil_araddr[1]", "axil_wdata[4]", "axil_wdata[5]", "axil_wdata[6]", "axil_wdata[7]", "axil_wdata[8]", "axil_wdata[9]", "axil_wdata[10]", "axil_wdata[11]", "axil_wdata[12]", "axil_wdata[13]", "axil_wdata[14]", "axil_wdata[15]", "axil_wdata[16]", "axil_wdata[17]", "axil_wdata[18]", "axil_wdata[19]", "axil_wdata[20]", "axil_wdata[21]", "axil_wdata[22]", "axil_wdata[23]", "axil_wdata[24]", "axil_wdata[25]", "axil_wdata[26]", "axil_wdata[27]", "axil_wdata[28]", "axil_wdata[29]", "axil_wdata[30]", "axil_wdata[31]", "axil_wstrb[1]", "axil_wstrb[2]", "axil_wstrb[3]", "resume_cmd[40]", "resume_cmd[41]", "resume_cmd[42]", "resume_cmd[43]", "resume_cmd[44]", "resume_cmd[45]", "resume_cmd[46]", "resume_cmd[47]", "resume_cmd[48]", "resume_cmd[49]", "resume_cmd[50]", "resume_cmd[51]", "resume_cmd[52]", "resume_cmd[53]", "resume_cmd[54]", "resume_cmd[55]", "resume_cmd[56]", "resume_cmd[57]", "resume_cmd[58]", "resume_cmd[59]", "resume_cmd[60]", "resume_cmd[61]", "resume_cmd[62]", "resume_cmd[63]"]
reason = "registers are word aligned, the only writable fields are CONTROL bits 3:0 and STATUS bit 0, so write data above bit 3 and strobes above byte 0 are unused, and resume command bits 63:40 are reserved and ignored"

# activity for power and drop comes from the bench's sustained workload
[power]
workload = "test=workload"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are stitched in the layout; scan_out is tied low in the RTL"
