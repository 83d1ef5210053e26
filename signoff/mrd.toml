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
from_ns = "window_start_ns"
to_ns = "window_end_ns"

# Bumps
# Copper pillars of 25 um on the SoC's 50 um flip-chip array, VDD and VSS alternating in a checkerboard.
# ASAP7 has no pad or redistribution layer above M9, so the pillars land on the M9 straps, and a top
# metal this thin needs a fine-pitch pillar array rather than solder bumps at 130 um or more. The
# block's place in the array is not known yet, so a VDD pillar sits half a pitch inside the die's
# lower-left corner. Written by make bumps (scripts/power/bumps.tcl) from the floorplan's grid.
sources.VDD = [
  ["M9", 31.868, 14.556],
  ["M9", 31.868, 16.455],
  ["M9", 31.868, 18.354],
  ["M9", 31.868, 20.253],
  ["M9", 31.868, 22.152],
  ["M9", 31.868, 24.051],
  ["M9", 31.868, 25.949],
  ["M9", 31.868, 27.848],
  ["M9", 31.868, 29.747],
  ["M9", 31.868, 31.646],
  ["M9", 31.868, 33.545],
  ["M9", 31.868, 35.444],
  ["M9", 18.503, 14.321],
  ["M9", 18.503, 16.263],
  ["M9", 18.503, 18.204],
  ["M9", 18.503, 20.146],
  ["M9", 18.503, 22.088],
  ["M9", 18.503, 24.029],
  ["M9", 18.503, 25.971],
  ["M9", 18.503, 27.912],
  ["M9", 18.503, 29.854],
  ["M9", 18.503, 31.796],
  ["M9", 18.503, 33.737],
  ["M9", 18.503, 35.679],
  ["M9", 25.185, 12.501],
  ["M9", 25.185, 14.424],
  ["M9", 25.185, 16.347],
  ["M9", 25.185, 18.270],
  ["M9", 25.185, 20.193],
  ["M9", 25.185, 22.116],
  ["M9", 25.185, 24.039],
  ["M9", 25.185, 25.961],
  ["M9", 25.185, 27.884],
  ["M9", 25.185, 29.807],
  ["M9", 25.185, 31.730],
  ["M9", 25.185, 33.653],
  ["M9", 25.185, 35.576],
  ["M9", 25.185, 37.499],
  ["M9", 31.868, 114.556],
  ["M9", 31.868, 116.455],
  ["M9", 31.868, 118.354],
  ["M9", 31.868, 120.253],
  ["M9", 31.868, 122.152],
  ["M9", 31.868, 124.051],
  ["M9", 31.868, 125.949],
  ["M9", 31.868, 127.848],
  ["M9", 31.868, 129.747],
  ["M9", 31.868, 131.646],
  ["M9", 31.868, 133.545],
  ["M9", 31.868, 135.444],
  ["M9", 18.503, 114.321],
  ["M9", 18.503, 116.263],
  ["M9", 18.503, 118.204],
  ["M9", 18.503, 120.146],
  ["M9", 18.503, 122.088],
  ["M9", 18.503, 124.029],
  ["M9", 18.503, 125.971],
  ["M9", 18.503, 127.912],
  ["M9", 18.503, 129.854],
  ["M9", 18.503, 131.796],
  ["M9", 18.503, 133.737],
  ["M9", 18.503, 135.679],
  ["M9", 25.185, 112.501],
  ["M9", 25.185, 114.424],
  ["M9", 25.185, 116.347],
  ["M9", 25.185, 118.270],
  ["M9", 25.185, 120.193],
  ["M9", 25.185, 122.116],
  ["M9", 25.185, 124.039],
  ["M9", 25.185, 125.961],
  ["M9", 25.185, 127.884],
  ["M9", 25.185, 129.807],
  ["M9", 25.185, 131.730],
  ["M9", 25.185, 133.653],
  ["M9", 25.185, 135.576],
  ["M9", 25.185, 137.499],
  ["M9", 85.328, 67.959],
  ["M9", 85.328, 69.719],
  ["M9", 85.328, 71.479],
  ["M9", 85.328, 73.240],
  ["M9", 85.328, 75.000],
  ["M9", 85.328, 76.760],
  ["M9", 85.328, 78.521],
  ["M9", 85.328, 80.281],
  ["M9", 85.328, 82.041],
  ["M9", 71.963, 62.875],
  ["M9", 71.963, 64.740],
  ["M9", 71.963, 66.605],
  ["M9", 71.963, 68.471],
  ["M9", 71.963, 70.336],
  ["M9", 71.963, 72.202],
  ["M9", 71.963, 74.067],
  ["M9", 71.963, 75.933],
  ["M9", 71.963, 77.798],
  ["M9", 71.963, 79.664],
  ["M9", 71.963, 81.529],
  ["M9", 71.963, 83.395],
  ["M9", 71.963, 85.260],
  ["M9", 71.963, 87.125],
  ["M9", 78.645, 63.043],
  ["M9", 78.645, 65.036],
  ["M9", 78.645, 67.029],
  ["M9", 78.645, 69.022],
  ["M9", 78.645, 71.014],
  ["M9", 78.645, 73.007],
  ["M9", 78.645, 75.000],
  ["M9", 78.645, 76.993],
  ["M9", 78.645, 78.986],
  ["M9", 78.645, 80.978],
  ["M9", 78.645, 82.971],
  ["M9", 78.645, 84.964],
  ["M9", 78.645, 86.957],
  ["M9", 65.280, 67.141],
  ["M9", 65.280, 69.105],
  ["M9", 65.280, 71.070],
  ["M9", 65.280, 73.035],
  ["M9", 65.280, 75.000],
  ["M9", 65.280, 76.965],
  ["M9", 65.280, 78.930],
  ["M9", 65.280, 80.895],
  ["M9", 65.280, 82.859],
  ["M9", 125.423, 12.507],
  ["M9", 125.423, 14.429],
  ["M9", 125.423, 16.351],
  ["M9", 125.423, 18.273],
  ["M9", 125.423, 20.195],
  ["M9", 125.423, 22.117],
  ["M9", 125.423, 24.039],
  ["M9", 125.423, 25.961],
  ["M9", 125.423, 27.883],
  ["M9", 125.423, 29.805],
  ["M9", 125.423, 31.727],
  ["M9", 125.423, 33.649],
  ["M9", 125.423, 35.571],
  ["M9", 125.423, 37.493],
  ["M9", 132.105, 14.716],
  ["M9", 132.105, 16.585],
  ["M9", 132.105, 18.455],
  ["M9", 132.105, 20.325],
  ["M9", 132.105, 22.195],
  ["M9", 132.105, 24.065],
  ["M9", 132.105, 25.935],
  ["M9", 132.105, 27.805],
  ["M9", 132.105, 29.675],
  ["M9", 132.105, 31.545],
  ["M9", 132.105, 33.415],
  ["M9", 132.105, 35.284],
  ["M9", 118.740, 14.180],
  ["M9", 118.740, 16.148],
  ["M9", 118.740, 18.115],
  ["M9", 118.740, 20.082],
  ["M9", 118.740, 22.049],
  ["M9", 118.740, 24.016],
  ["M9", 118.740, 25.984],
  ["M9", 118.740, 27.951],
  ["M9", 118.740, 29.918],
  ["M9", 118.740, 31.885],
  ["M9", 118.740, 33.852],
  ["M9", 118.740, 35.820],
]
sources.VSS = [
  ["M9", 29.268, 63.251],
  ["M9", 29.268, 65.209],
  ["M9", 29.268, 67.167],
  ["M9", 29.268, 69.126],
  ["M9", 29.268, 71.084],
  ["M9", 29.268, 73.042],
  ["M9", 29.268, 75.000],
  ["M9", 29.268, 76.958],
  ["M9", 29.268, 78.916],
  ["M9", 29.268, 80.874],
  ["M9", 29.268, 82.833],
  ["M9", 29.268, 84.791],
  ["M9", 29.268, 86.749],
  ["M9", 15.903, 66.427],
  ["M9", 15.903, 68.332],
  ["M9", 15.903, 70.237],
  ["M9", 15.903, 72.142],
  ["M9", 15.903, 74.047],
  ["M9", 15.903, 75.953],
  ["M9", 15.903, 77.858],
  ["M9", 15.903, 79.763],
  ["M9", 15.903, 81.668],
  ["M9", 15.903, 83.573],
  ["M9", 35.950, 68.971],
  ["M9", 35.950, 70.694],
  ["M9", 35.950, 72.416],
  ["M9", 35.950, 74.139],
  ["M9", 35.950, 75.861],
  ["M9", 35.950, 77.584],
  ["M9", 35.950, 79.306],
  ["M9", 35.950, 81.029],
  ["M9", 22.585, 62.736],
  ["M9", 22.585, 64.622],
  ["M9", 22.585, 66.509],
  ["M9", 22.585, 68.396],
  ["M9", 22.585, 70.283],
  ["M9", 22.585, 72.170],
  ["M9", 22.585, 74.057],
  ["M9", 22.585, 75.943],
  ["M9", 22.585, 77.830],
  ["M9", 22.585, 79.717],
  ["M9", 22.585, 81.604],
  ["M9", 22.585, 83.491],
  ["M9", 22.585, 85.378],
  ["M9", 22.585, 87.264],
  ["M9", 82.728, 15.175],
  ["M9", 82.728, 17.140],
  ["M9", 82.728, 19.105],
  ["M9", 82.728, 21.070],
  ["M9", 82.728, 23.035],
  ["M9", 82.728, 25.000],
  ["M9", 82.728, 26.965],
  ["M9", 82.728, 28.930],
  ["M9", 82.728, 30.895],
  ["M9", 82.728, 32.860],
  ["M9", 82.728, 34.825],
  ["M9", 69.363, 13.843],
  ["M9", 69.363, 15.703],
  ["M9", 69.363, 17.562],
  ["M9", 69.363, 19.422],
  ["M9", 69.363, 21.281],
  ["M9", 69.363, 23.141],
  ["M9", 69.363, 25.000],
  ["M9", 69.363, 26.859],
  ["M9", 69.363, 28.719],
  ["M9", 69.363, 30.578],
  ["M9", 69.363, 32.438],
  ["M9", 69.363, 34.297],
  ["M9", 69.363, 36.157],
  ["M9", 76.045, 12.544],
  ["M9", 76.045, 14.460],
  ["M9", 76.045, 16.376],
  ["M9", 76.045, 18.293],
  ["M9", 76.045, 20.209],
  ["M9", 76.045, 22.125],
  ["M9", 76.045, 24.042],
  ["M9", 76.045, 25.958],
  ["M9", 76.045, 27.875],
  ["M9", 76.045, 29.791],
  ["M9", 76.045, 31.707],
  ["M9", 76.045, 33.624],
  ["M9", 76.045, 35.540],
  ["M9", 76.045, 37.456],
  ["M9", 62.680, 22.886],
  ["M9", 62.680, 24.295],
  ["M9", 62.680, 25.705],
  ["M9", 62.680, 27.114],
  ["M9", 82.728, 115.175],
  ["M9", 82.728, 117.140],
  ["M9", 82.728, 119.105],
  ["M9", 82.728, 121.070],
  ["M9", 82.728, 123.035],
  ["M9", 82.728, 125.000],
  ["M9", 82.728, 126.965],
  ["M9", 82.728, 128.930],
  ["M9", 82.728, 130.895],
  ["M9", 82.728, 132.860],
  ["M9", 82.728, 134.825],
  ["M9", 69.363, 113.843],
  ["M9", 69.363, 115.703],
  ["M9", 69.363, 117.562],
  ["M9", 69.363, 119.422],
  ["M9", 69.363, 121.281],
  ["M9", 69.363, 123.141],
  ["M9", 69.363, 125.000],
  ["M9", 69.363, 126.859],
  ["M9", 69.363, 128.719],
  ["M9", 69.363, 130.578],
  ["M9", 69.363, 132.438],
  ["M9", 69.363, 134.297],
  ["M9", 69.363, 136.157],
  ["M9", 76.045, 112.544],
  ["M9", 76.045, 114.460],
  ["M9", 76.045, 116.376],
  ["M9", 76.045, 118.293],
  ["M9", 76.045, 120.209],
  ["M9", 76.045, 122.125],
  ["M9", 76.045, 124.042],
  ["M9", 76.045, 125.958],
  ["M9", 76.045, 127.875],
  ["M9", 76.045, 129.791],
  ["M9", 76.045, 131.707],
  ["M9", 76.045, 133.624],
  ["M9", 76.045, 135.540],
  ["M9", 76.045, 137.456],
  ["M9", 62.680, 122.886],
  ["M9", 62.680, 124.295],
  ["M9", 62.680, 125.705],
  ["M9", 62.680, 127.114],
  ["M9", 136.188, 69.425],
  ["M9", 136.188, 71.152],
  ["M9", 136.188, 72.878],
  ["M9", 136.188, 74.605],
  ["M9", 136.188, 76.332],
  ["M9", 136.188, 78.058],
  ["M9", 136.188, 79.785],
  ["M9", 122.823, 62.691],
  ["M9", 122.823, 64.590],
  ["M9", 122.823, 66.490],
  ["M9", 122.823, 68.389],
  ["M9", 122.823, 70.288],
  ["M9", 122.823, 72.188],
  ["M9", 122.823, 74.087],
  ["M9", 122.823, 75.986],
  ["M9", 122.823, 77.886],
  ["M9", 122.823, 79.785],
  ["M9", 129.505, 63.340],
  ["M9", 129.505, 65.196],
  ["M9", 129.505, 67.052],
  ["M9", 129.505, 68.908],
  ["M9", 129.505, 70.764],
  ["M9", 129.505, 72.620],
  ["M9", 129.505, 74.476],
  ["M9", 129.505, 76.332],
  ["M9", 129.505, 78.188],
  ["M9", 129.505, 80.044],
  ["M9", 129.505, 81.900],
  ["M9", 116.140, 66.182],
  ["M9", 116.140, 68.147],
  ["M9", 116.140, 70.112],
  ["M9", 116.140, 72.076],
  ["M9", 116.140, 74.041],
  ["M9", 116.140, 76.006],
  ["M9", 116.140, 77.971],
  ["M9", 116.140, 79.935],
  ["M9", 116.140, 81.900],
]
