# Sign-off settings that the block and its metal-only ECOs share

# modes
[[mode]]
name = "func"
sdc = ["constraints/pohang_frc.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pohang_frc.shift.sdc"]

# macros: the kit gives LEF and Liberty, the models are our own
[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.v"]

# scan: flops are swapped after the floorplan and the chains stitched after the first placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added in the layout; synthesis leaves scan_out tied low and scan_in unread"

# constant outputs
[[allow]]
what = "constant_output"
names = ["out_index[0]", "out_index[1]", "out_index[2]", "out_index[9]", "out_index[10]", "out_index[11]",
         "out_index[18]", "out_index[19]", "out_index[20]", "out_index[27]", "out_index[28]", "out_index[29]",
         "out_index[36]", "out_index[37]", "out_index[38]", "out_index[45]", "out_index[46]", "out_index[47]",
         "out_index[54]", "out_index[55]", "out_index[56]", "out_index[63]", "out_index[64]", "out_index[65]"]
reason = "output lane j carries the bins of bank j, whose number is the bin modulo 8, so the low three index bits of lane j always equal j"

# crossings between core_clk and cfg_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_port.request_level", "u_csr.acknowledge_level"]
reason = "request and acknowledge levels of the register port handshake, each through a two-flop synchronizer (u_csr.u_request_sync, u_cfg_port.u_acknowledge_sync)"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_port.held_write", "u_cfg_port.held_address", "u_cfg_port.held_data"]
to = ["u_csr.copy_write", "u_csr.copy_address", "u_csr.copy_data"]
reason = "the held request is loaded only when a request is taken and stays until the acknowledge returns; the core copies it once the synchronized request level is seen"

[[crossing]]
scheme = "qualified"
from = ["u_csr.acknowledge_value"]
to = ["u_cfg_port.port_rdata"]
reason = "the read data is held while the acknowledge level is high; the port loads it once the synchronized acknowledge is seen"

# resets, functional mode
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "outside resets, asynchronous; each passes the two-flop synchronizer of its domain (u_core_reset, u_cfg_reset) and then acts synchronously"

[[crossing]]
scheme = "reset"
from = ["u_core_reset.stage2"]
modes = ["func"]
reason = "the synchronized core reset crosses into the register port through u_cfg_port.u_core_reset_sync, so that the port takes no request while the core is in reset"

# Power and IR at the sustained workload: the window of back-to-back frames that the workload run marks
[power]
from_ns = "window_start_ns"
to_ns = "window_end_ns"
