include = "signoff/rmsc_tall.limits.toml"
name = "rmsc_tall_m1"
design = "eco/design_tall_m1.json"

[files]
synth = "build/tall/m1/synth/rmsc.v"
def = "build/tall/flow/9_m1.def"
gds = "build/tall/flow/9_m1.gds"

[[mode]]
name = "func"
sdc = ["constraints/rmsc_func.sdc"]
vars = { PIXEL_PERIOD = "941" }

[[mode]]
name = "shift"
sdc = ["constraints/rmsc_shift.sdc"]
vars = { PIXEL_PERIOD = "941" }

[[macro]]
name = "fakeram7_2048x39"

# Against the delivered layout
[frozen]
start = "build/tall/flow/6_final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
reason = "metal revision 1 is a metal-only ECO on the delivered database of the tall-outline derivative: it moves wires and vias alone, so every cell keeps its master and its place"

# Metal-only targets
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_pix_n", "rst_ring_n"]
modes = ["func", "shift"]
reason = "each reset pin is asynchronous and enters a two-stage reset synchronizer in its own domain; in shift mode scan_en is free, so the synchronizers' scan multiplexers are timed too"

# Ring domain to pixel domain
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.commit_request"]
reason = "the commit request enters a two-stage synchronizer in the pixel domain; a COMMIT raises it and the acknowledge or a CANCEL drops it"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.staging_width", "u_ring_node.staging_height", "u_ring_node.staging_blend_enable", "u_ring_node.staging_blend_shift", "u_ring_node.staging_curve"]
reason = "the staging registers hold still while a commit is pending, and the pixel domain copies them only when the synchronized commit request is high; after a CANCEL the first staging write comes at least one ring cycle after the request drops"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.commit_at_frame", "u_ring_node.commit_target"]
reason = "the commit target is written only with the commit request and holds still while the commit is pending and after a CANCEL, and the pixel domain compares it with the frame number only when the synchronized commit request is high"

# Pixel domain to ring domain
[[crossing]]
scheme = "synchroniser"
from = ["u_config_sync.commit_acknowledge", "u_config_sync.status_flags", "u_input.pixel_in_reset"]
reason = "the commit acknowledge, each sticky status flag (LATE included) and the pixel-reset flag enter a two-stage synchronizer each in the ring domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_config_sync.frame_number_gray"]
reason = "the frame number crosses as a Gray-coded register, one bit into each two-stage synchronizer, so a read sees at most one bit in change"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched into eight chains after global placement"

# Stream ports' unused bits
[[allow]]
what = "constant_output"
names = ["m_axis_tdata[10]", "m_axis_tdata[11]", "m_axis_tdata[12]", "m_axis_tdata[13]", "m_axis_tdata[14]", "m_axis_tdata[15]"]
reason = "the pixel stream carries 10 bits in a 16-bit TDATA, and the interface drives the upper six output bits to zero"

[[allow]]
what = "unread_input"
names = ["s_axis_tdata[10]", "s_axis_tdata[11]", "s_axis_tdata[12]", "s_axis_tdata[13]", "s_axis_tdata[14]", "s_axis_tdata[15]"]
reason = "the pixel stream carries 10 bits in a 16-bit TDATA, and the interface ignores the upper six input bits"
