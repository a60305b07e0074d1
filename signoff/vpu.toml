include = ["signoff/vpu.limits.toml", "signoff/vpu_power.toml"]
design = "designs/vpu.json"
# the top is read flat with its four slices, about three times the slice's cells, so every
# tool gets three times its time-out
patience = 3

[files]
synth = "build/vpu/synth.v"
odb = "build/vpu/final.odb"
gds = "build/vpu/final.gds"

# the bench clocks ring_clk at 1.3 ns unless told, and func signs it off at 10 ns
[power]
workload = "test=workload +ring_period_ns=10"

[[mode]]
name = "func"
sdc = ["constraints/vpu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vpu_shift.sdc"]

# the slice's banks are needed here too, since the slice is simulated as its RTL
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.v"]

[[macro]]
name = "vpu_slice"
lef = "build/vpu_slice/vpu_slice.lef"
gds = "build/vpu_slice/final.gds"
lib = { slow = "build/vpu_slice/vpu_slice_ss.lib", typical = "build/vpu_slice/vpu_slice_tt.lib", fast = "build/vpu_slice/vpu_slice_ff.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL ties scan_out low"

# ring commands, four-phase handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_control.u_ring_node.cmd_request"]
to = ["u_control.u_cmd_cdc.u_request_sync.stage1"]
gated_by = ["u_control.u_reset_ctrl.core_hold"]
reason = "The ring node holds the request high until the acknowledge returns. The core's internal reset (core_hold) clears the synchronizer, so the handshake starts from idle after a core reset. Covered by test=ring, case 'back-to-back frames', and test=resets, case 'core reset of five cycles with a command pending' (Design review, R3 and S3)."

[[crossing]]
scheme = "synchroniser"
from = ["u_control.u_cmd_cdc.core_ack"]
to = ["u_control.u_cmd_cdc.u_ack_sync.stage1"]
gated_by = ["u_control.u_reset_ctrl.ring_hold"]
reason = "The core holds the acknowledge high until it sees the request fall. The ring's internal reset (ring_hold) clears the synchronizer, so the handshake starts from idle after a ring reset. Covered by test=ring, case 'back-to-back frames', and test=resets, cases 'core reset of five cycles with a command pending' and 'ring reset alone in a running program' (Design review, R3 and S3)."

# the node's data register is named by its output, cmd_write_data, and carries the
# write data to the core and the read data back
[[crossing]]
scheme = "qualified"
from = ["u_control.u_ring_node.cmd_address", "u_control.u_ring_node.cmd_write", "u_control.u_ring_node.cmd_write_data", "u_control.u_ring_node.cmd_row", "u_control.u_ring_node.cmd_word", "u_control.u_ring_regs.start_pc"]
to = ["u_control.u_cmd_cdc.core_address", "u_control.u_cmd_cdc.core_write", "u_control.u_cmd_cdc.core_write_data", "u_control.u_cmd_cdc.core_row", "u_control.u_cmd_cdc.core_word", "u_control.u_cmd_cdc.core_start_pc"]
reason = "The command fields and start_pc are enabled into the core once, on the cycle after u_request_sync shows the request. The ring node holds them from raising the request until the acknowledge returns, because ring_in_ready stays low while a command is pending. A ring reset clears start_pc only together with the request, at least one ring_clk period (10 ns) after the request rose, and the core, when out of reset, takes the fields within four clk cycles of that rise, so the clk period must be less than a quarter of the ring_clk period. Covered by test=ring, cases 'back-to-back frames' and 'ring registers' (Design review, R3)."

[[crossing]]
scheme = "qualified"
from = ["u_control.u_ring_node.cmd_table", "u_control.u_ring_regs.program_stage", "u_control.u_ring_regs.table_stage"]
to = ["u_control.u_cmd_cdc.core_row_data"]
reason = "The row register is clocked through u_row_gate, which is enabled on the cycle after u_request_sync shows the request. The staging words and the table select are written only by frames that the node takes, and it takes none while its command is pending, so they are held until the acknowledge returns. A ring reset clears the staging words only together with the request, as for the command fields. Covered by test=ring, cases 'program rows over the ring' and 'table rows over the ring', in which each row write is followed at once by the next row's frames (Design review, R3 and R11)."

# core answers
[[crossing]]
scheme = "qualified"
from = ["u_control.u_core_regs.cmd_status", "u_control.u_core_regs.cmd_read_data"]
to = ["u_control.u_ring_node.status", "u_control.u_ring_node.cmd_write_data"]
reason = "The ring node takes the status and read data on the cycle after u_ack_sync shows the acknowledge. The core writes them a cycle before it raises the acknowledge and changes them only for the next command, which cannot start before the request falls, and a core reset leaves them as they are. Covered by test=ring, cases 'program rows over the ring' (every word read back) and 'row loads and reads while the program runs' (status 2), and test=resets, case 'core reset of five cycles with a command pending' (Design review, R3, S3 and S4)."

# reset handshake, in func only: in shift the final netlist only shifts its chains, so
# signoff searches no crossing there and an entry for shift would match nothing
[[crossing]]
scheme = "synchroniser"
from = ["u_control.u_reset_ctrl.core_request", "u_control.u_reset_ctrl.ring_answer", "u_control.u_reset_ctrl.ring_request", "u_control.u_reset_ctrl.core_answer"]
modes = ["func"]
reason = "Each domain holds its reset request until the other domain's answer returns, and each answer follows the synchronized request, so every level is held until the other side has sampled it. Covered by test=resets, cases 'core reset of five cycles with a command pending', 'core reset while the ring domain is in reset' and 'ring reset alone in a running program' (Design review, S3)."
