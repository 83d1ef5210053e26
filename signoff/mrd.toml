include = "signoff/mrd.limits.toml"
design = "design.json"

# The flow variant whose results are judged: signoff run ... -D variant=NAME
[vars]
variant = "base"

[files]
synth = "build/flow/results/asap7/mrd/$variant/1_2_yosys.v"
odb = "build/flow/results/asap7/mrd/$variant/6_final.odb"
gds = "build/flow/results/asap7/mrd/$variant/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mrd_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mrd_shift.sdc"]

[[macro]]
name = "fakeram_256x64"

# PORT BUDGETS BEYOND THE SPECIFICATION'S
# Scan ports in functional mode, and every port in scan shift, get half a functional core period or
# their partners' budgets; the SDC of each mode states them.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]

[[timing.port]]
name = "s_axis_*"
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "m_axis_*"
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "ring_*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for its scan flop after the floorplan and stitches eight chains after global placement"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous resets, each into the two-flop mrd_reset_sync of its own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.req"]
to = ["u_registers.u_request_sync.stage1"]
reason = "request level of the four-phase register handshake"

[[crossing]]
scheme = "synchroniser"
from = ["u_registers.ack"]
to = ["u_ring_node.u_ack_sync.stage1"]
reason = "acknowledge level of the four-phase register handshake"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.*"]
to = ["u_registers.*"]
reason = "address, write flag and write data are held by the ring side while the request stands"

[[crossing]]
scheme = "qualified"
from = ["u_registers.*"]
to = ["u_ring_node.*"]
reason = "read data and refusal are held by the core side while the acknowledge stands"

# POWER AND IR DROP
# Power over the workload's sustained traffic, between the window figures that the bench prints
[power]
corner = "SS"                  # the specification's targets, the drop's included, are set at SS
from_ns = "window_start_ns"
to_ns = "window_end_ns"

# Bumps
# Copper pillars of 25 um on the SoC's 50 um flip-chip array, VDD and VSS alternating in a checkerboard.
# ASAP7 has no pad or redistribution layer above M9, so the pillars land on the M9 straps, and a top
# metal this thin needs a fine-pitch pillar array rather than solder bumps at 130 um or more. The
# block's place in the array is not known yet, so a VDD pillar sits half a pitch inside the die's
# lower-left corner. Written by make bumps (scripts/power/bumps.tcl) from the floorplan's grid.
sources.VDD = [
  ["M9", 25.385, 12.506],
  ["M9", 25.385, 14.428],
  ["M9", 25.385, 16.350],
  ["M9", 25.385, 18.272],
  ["M9", 25.385, 20.195],
  ["M9", 25.385, 22.117],
  ["M9", 25.385, 24.039],
  ["M9", 25.385, 25.961],
  ["M9", 25.385, 27.883],
  ["M9", 25.385, 29.805],
  ["M9", 25.385, 31.728],
  ["M9", 25.385, 33.650],
  ["M9", 25.385, 35.572],
  ["M9", 25.385, 37.494],
  ["M9", 18.702, 14.203],
  ["M9", 18.702, 16.166],
  ["M9", 18.702, 18.129],
  ["M9", 18.702, 20.092],
  ["M9", 18.702, 22.055],
  ["M9", 18.702, 24.018],
  ["M9", 18.702, 25.982],
  ["M9", 18.702, 27.945],
  ["M9", 18.702, 29.908],
  ["M9", 18.702, 31.871],
  ["M9", 18.702, 33.834],
  ["M9", 18.702, 35.797],
  ["M9", 32.067, 14.689],
  ["M9", 32.067, 16.564],
  ["M9", 32.067, 18.439],
  ["M9", 32.067, 20.313],
  ["M9", 32.067, 22.188],
  ["M9", 32.067, 24.063],
  ["M9", 32.067, 25.937],
  ["M9", 32.067, 27.812],
  ["M9", 32.067, 29.687],
  ["M9", 32.067, 31.561],
  ["M9", 32.067, 33.436],
  ["M9", 32.067, 35.311],
  ["M9", 25.385, 112.506],
  ["M9", 25.385, 114.428],
  ["M9", 25.385, 116.350],
  ["M9", 25.385, 118.272],
  ["M9", 25.385, 120.195],
  ["M9", 25.385, 122.117],
  ["M9", 25.385, 124.039],
  ["M9", 25.385, 125.961],
  ["M9", 25.385, 127.883],
  ["M9", 25.385, 129.805],
  ["M9", 25.385, 131.728],
  ["M9", 25.385, 133.650],
  ["M9", 25.385, 135.572],
  ["M9", 25.385, 137.494],
  ["M9", 18.702, 114.203],
  ["M9", 18.702, 116.166],
  ["M9", 18.702, 118.129],
  ["M9", 18.702, 120.092],
  ["M9", 18.702, 122.055],
  ["M9", 18.702, 124.018],
  ["M9", 18.702, 125.982],
  ["M9", 18.702, 127.945],
  ["M9", 18.702, 129.908],
  ["M9", 18.702, 131.871],
  ["M9", 18.702, 133.834],
  ["M9", 18.702, 135.797],
  ["M9", 32.067, 114.689],
  ["M9", 32.067, 116.564],
  ["M9", 32.067, 118.439],
  ["M9", 32.067, 120.313],
  ["M9", 32.067, 122.188],
  ["M9", 32.067, 124.063],
  ["M9", 32.067, 125.937],
  ["M9", 32.067, 127.812],
  ["M9", 32.067, 129.687],
  ["M9", 32.067, 131.561],
  ["M9", 32.067, 133.436],
  ["M9", 32.067, 135.311],
  ["M9", 65.480, 66.899],
  ["M9", 65.480, 68.700],
  ["M9", 65.480, 70.500],
  ["M9", 65.480, 72.300],
  ["M9", 65.480, 74.100],
  ["M9", 65.480, 75.900],
  ["M9", 65.480, 77.700],
  ["M9", 65.480, 79.500],
  ["M9", 65.480, 81.300],
  ["M9", 65.480, 83.101],
  ["M9", 78.845, 63.106],
  ["M9", 78.845, 65.088],
  ["M9", 78.845, 67.071],
  ["M9", 78.845, 69.053],
  ["M9", 78.845, 71.035],
  ["M9", 78.845, 73.018],
  ["M9", 78.845, 75.000],
  ["M9", 78.845, 76.982],
  ["M9", 78.845, 78.965],
  ["M9", 78.845, 80.947],
  ["M9", 78.845, 82.929],
  ["M9", 78.845, 84.912],
  ["M9", 78.845, 86.894],
  ["M9", 72.162, 62.826],
  ["M9", 72.162, 64.699],
  ["M9", 72.162, 66.572],
  ["M9", 72.162, 68.445],
  ["M9", 72.162, 70.318],
  ["M9", 72.162, 72.191],
  ["M9", 72.162, 74.064],
  ["M9", 72.162, 75.936],
  ["M9", 72.162, 77.809],
  ["M9", 72.162, 79.682],
  ["M9", 72.162, 81.555],
  ["M9", 72.162, 83.428],
  ["M9", 72.162, 85.301],
  ["M9", 72.162, 87.174],
  ["M9", 85.527, 68.260],
  ["M9", 85.527, 70.185],
  ["M9", 85.527, 72.111],
  ["M9", 85.527, 74.037],
  ["M9", 85.527, 75.963],
  ["M9", 85.527, 77.889],
  ["M9", 85.527, 79.815],
  ["M9", 85.527, 81.740],
  ["M9", 118.940, 14.067],
  ["M9", 118.940, 16.055],
  ["M9", 118.940, 18.043],
  ["M9", 118.940, 20.031],
  ["M9", 118.940, 22.018],
  ["M9", 118.940, 24.006],
  ["M9", 118.940, 25.994],
  ["M9", 118.940, 27.982],
  ["M9", 118.940, 29.969],
  ["M9", 118.940, 31.957],
  ["M9", 118.940, 33.945],
  ["M9", 118.940, 35.933],
  ["M9", 132.305, 14.857],
  ["M9", 132.305, 16.701],
  ["M9", 132.305, 18.545],
  ["M9", 132.305, 20.389],
  ["M9", 132.305, 22.234],
  ["M9", 132.305, 24.078],
  ["M9", 132.305, 25.922],
  ["M9", 132.305, 27.766],
  ["M9", 132.305, 29.611],
  ["M9", 132.305, 31.455],
  ["M9", 132.305, 33.299],
  ["M9", 132.305, 35.143],
  ["M9", 125.622, 12.515],
  ["M9", 125.622, 14.436],
  ["M9", 125.622, 16.357],
  ["M9", 125.622, 18.278],
  ["M9", 125.622, 20.198],
  ["M9", 125.622, 22.119],
  ["M9", 125.622, 24.040],
  ["M9", 125.622, 25.960],
  ["M9", 125.622, 27.881],
  ["M9", 125.622, 29.802],
  ["M9", 125.622, 31.722],
  ["M9", 125.622, 33.643],
  ["M9", 125.622, 35.564],
  ["M9", 125.622, 37.485],
]
sources.VSS = [
  ["M9", 22.385, 62.777],
  ["M9", 22.385, 64.657],
  ["M9", 22.385, 66.538],
  ["M9", 22.385, 68.418],
  ["M9", 22.385, 70.299],
  ["M9", 22.385, 72.179],
  ["M9", 22.385, 74.060],
  ["M9", 22.385, 75.940],
  ["M9", 22.385, 77.821],
  ["M9", 22.385, 79.701],
  ["M9", 22.385, 81.582],
  ["M9", 22.385, 83.462],
  ["M9", 22.385, 85.343],
  ["M9", 22.385, 87.223],
  ["M9", 35.750, 68.621],
  ["M9", 35.750, 70.444],
  ["M9", 35.750, 72.266],
  ["M9", 35.750, 74.089],
  ["M9", 35.750, 75.911],
  ["M9", 35.750, 77.734],
  ["M9", 35.750, 79.556],
  ["M9", 35.750, 81.379],
  ["M9", 15.702, 66.646],
  ["M9", 15.702, 68.502],
  ["M9", 15.702, 70.359],
  ["M9", 15.702, 72.215],
  ["M9", 15.702, 74.072],
  ["M9", 15.702, 75.928],
  ["M9", 15.702, 77.785],
  ["M9", 15.702, 79.641],
  ["M9", 15.702, 81.498],
  ["M9", 15.702, 83.354],
  ["M9", 29.067, 63.180],
  ["M9", 29.067, 65.150],
  ["M9", 29.067, 67.120],
  ["M9", 29.067, 69.090],
  ["M9", 29.067, 71.060],
  ["M9", 29.067, 73.030],
  ["M9", 29.067, 75.000],
  ["M9", 29.067, 76.970],
  ["M9", 29.067, 78.940],
  ["M9", 29.067, 80.910],
  ["M9", 29.067, 82.880],
  ["M9", 29.067, 84.850],
  ["M9", 29.067, 86.820],
  ["M9", 75.845, 12.529],
  ["M9", 75.845, 14.447],
  ["M9", 75.845, 16.366],
  ["M9", 75.845, 18.285],
  ["M9", 75.845, 20.203],
  ["M9", 75.845, 22.122],
  ["M9", 75.845, 24.041],
  ["M9", 75.845, 25.959],
  ["M9", 75.845, 27.878],
  ["M9", 75.845, 29.797],
  ["M9", 75.845, 31.715],
  ["M9", 75.845, 33.634],
  ["M9", 75.845, 35.553],
  ["M9", 75.845, 37.471],
  ["M9", 69.162, 13.947],
  ["M9", 69.162, 15.789],
  ["M9", 69.162, 17.631],
  ["M9", 69.162, 19.474],
  ["M9", 69.162, 21.316],
  ["M9", 69.162, 23.158],
  ["M9", 69.162, 25.000],
  ["M9", 69.162, 26.842],
  ["M9", 69.162, 28.684],
  ["M9", 69.162, 30.526],
  ["M9", 69.162, 32.369],
  ["M9", 69.162, 34.211],
  ["M9", 69.162, 36.053],
  ["M9", 82.527, 15.020],
  ["M9", 82.527, 17.016],
  ["M9", 82.527, 19.012],
  ["M9", 82.527, 21.008],
  ["M9", 82.527, 23.004],
  ["M9", 82.527, 25.000],
  ["M9", 82.527, 26.996],
  ["M9", 82.527, 28.992],
  ["M9", 82.527, 30.988],
  ["M9", 82.527, 32.984],
  ["M9", 82.527, 34.980],
  ["M9", 75.845, 112.529],
  ["M9", 75.845, 114.447],
  ["M9", 75.845, 116.366],
  ["M9", 75.845, 118.285],
  ["M9", 75.845, 120.203],
  ["M9", 75.845, 122.122],
  ["M9", 75.845, 124.041],
  ["M9", 75.845, 125.959],
  ["M9", 75.845, 127.878],
  ["M9", 75.845, 129.797],
  ["M9", 75.845, 131.715],
  ["M9", 75.845, 133.634],
  ["M9", 75.845, 135.553],
  ["M9", 75.845, 137.471],
  ["M9", 69.162, 113.947],
  ["M9", 69.162, 115.789],
  ["M9", 69.162, 117.631],
  ["M9", 69.162, 119.474],
  ["M9", 69.162, 121.316],
  ["M9", 69.162, 123.158],
  ["M9", 69.162, 125.000],
  ["M9", 69.162, 126.842],
  ["M9", 69.162, 128.684],
  ["M9", 69.162, 130.526],
  ["M9", 69.162, 132.369],
  ["M9", 69.162, 134.211],
  ["M9", 69.162, 136.053],
  ["M9", 82.527, 115.020],
  ["M9", 82.527, 117.016],
  ["M9", 82.527, 119.012],
  ["M9", 82.527, 121.008],
  ["M9", 82.527, 123.004],
  ["M9", 82.527, 125.000],
  ["M9", 82.527, 126.996],
  ["M9", 82.527, 128.992],
  ["M9", 82.527, 130.988],
  ["M9", 82.527, 132.984],
  ["M9", 82.527, 134.980],
  ["M9", 115.940, 66.388],
  ["M9", 115.940, 68.302],
  ["M9", 115.940, 70.216],
  ["M9", 115.940, 72.130],
  ["M9", 115.940, 74.044],
  ["M9", 115.940, 75.958],
  ["M9", 115.940, 77.872],
  ["M9", 115.940, 79.786],
  ["M9", 115.940, 81.700],
  ["M9", 129.305, 63.265],
  ["M9", 129.305, 65.108],
  ["M9", 129.305, 66.952],
  ["M9", 129.305, 68.795],
  ["M9", 129.305, 70.639],
  ["M9", 129.305, 72.482],
  ["M9", 129.305, 74.326],
  ["M9", 129.305, 76.169],
  ["M9", 129.305, 78.013],
  ["M9", 129.305, 79.856],
  ["M9", 129.305, 81.700],
  ["M9", 122.622, 62.728],
  ["M9", 122.622, 64.601],
  ["M9", 122.622, 66.474],
  ["M9", 122.622, 68.347],
  ["M9", 122.622, 70.220],
  ["M9", 122.622, 72.093],
  ["M9", 122.622, 73.966],
  ["M9", 122.622, 75.839],
  ["M9", 122.622, 77.712],
  ["M9", 122.622, 79.585],
  ["M9", 135.987, 69.039],
  ["M9", 135.987, 70.797],
  ["M9", 135.987, 72.554],
  ["M9", 135.987, 74.312],
  ["M9", 135.987, 76.070],
  ["M9", 135.987, 77.827],
  ["M9", 135.987, 79.585],
]
