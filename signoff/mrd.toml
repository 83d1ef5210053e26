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
  ["M9", 31.867, 14.555],
  ["M9", 31.867, 16.454],
  ["M9", 31.867, 18.353],
  ["M9", 31.867, 20.252],
  ["M9", 31.867, 22.151],
  ["M9", 31.867, 24.050],
  ["M9", 31.867, 25.950],
  ["M9", 31.867, 27.849],
  ["M9", 31.867, 29.748],
  ["M9", 31.867, 31.647],
  ["M9", 31.867, 33.546],
  ["M9", 31.867, 35.445],
  ["M9", 18.502, 14.322],
  ["M9", 18.502, 16.263],
  ["M9", 18.502, 18.205],
  ["M9", 18.502, 20.146],
  ["M9", 18.502, 22.088],
  ["M9", 18.502, 24.029],
  ["M9", 18.502, 25.971],
  ["M9", 18.502, 27.912],
  ["M9", 18.502, 29.854],
  ["M9", 18.502, 31.795],
  ["M9", 18.502, 33.737],
  ["M9", 18.502, 35.678],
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
  ["M9", 31.867, 114.555],
  ["M9", 31.867, 116.454],
  ["M9", 31.867, 118.353],
  ["M9", 31.867, 120.252],
  ["M9", 31.867, 122.151],
  ["M9", 31.867, 124.050],
  ["M9", 31.867, 125.950],
  ["M9", 31.867, 127.849],
  ["M9", 31.867, 129.748],
  ["M9", 31.867, 131.647],
  ["M9", 31.867, 133.546],
  ["M9", 31.867, 135.445],
  ["M9", 18.502, 114.322],
  ["M9", 18.502, 116.263],
  ["M9", 18.502, 118.205],
  ["M9", 18.502, 120.146],
  ["M9", 18.502, 122.088],
  ["M9", 18.502, 124.029],
  ["M9", 18.502, 125.971],
  ["M9", 18.502, 127.912],
  ["M9", 18.502, 129.854],
  ["M9", 18.502, 131.795],
  ["M9", 18.502, 133.737],
  ["M9", 18.502, 135.678],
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
  ["M9", 85.327, 67.957],
  ["M9", 85.327, 69.718],
  ["M9", 85.327, 71.479],
  ["M9", 85.327, 73.239],
  ["M9", 85.327, 75.000],
  ["M9", 85.327, 76.761],
  ["M9", 85.327, 78.521],
  ["M9", 85.327, 80.282],
  ["M9", 85.327, 82.043],
  ["M9", 71.962, 62.875],
  ["M9", 71.962, 64.740],
  ["M9", 71.962, 66.606],
  ["M9", 71.962, 68.471],
  ["M9", 71.962, 70.336],
  ["M9", 71.962, 72.202],
  ["M9", 71.962, 74.067],
  ["M9", 71.962, 75.933],
  ["M9", 71.962, 77.798],
  ["M9", 71.962, 79.664],
  ["M9", 71.962, 81.529],
  ["M9", 71.962, 83.394],
  ["M9", 71.962, 85.260],
  ["M9", 71.962, 87.125],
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
  ["M9", 125.422, 12.507],
  ["M9", 125.422, 14.429],
  ["M9", 125.422, 16.351],
  ["M9", 125.422, 18.273],
  ["M9", 125.422, 20.195],
  ["M9", 125.422, 22.117],
  ["M9", 125.422, 24.039],
  ["M9", 125.422, 25.961],
  ["M9", 125.422, 27.883],
  ["M9", 125.422, 29.805],
  ["M9", 125.422, 31.727],
  ["M9", 125.422, 33.649],
  ["M9", 125.422, 35.571],
  ["M9", 125.422, 37.493],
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
  ["M9", 29.267, 63.251],
  ["M9", 29.267, 65.209],
  ["M9", 29.267, 67.167],
  ["M9", 29.267, 69.125],
  ["M9", 29.267, 71.084],
  ["M9", 29.267, 73.042],
  ["M9", 29.267, 75.000],
  ["M9", 29.267, 76.958],
  ["M9", 29.267, 78.916],
  ["M9", 29.267, 80.875],
  ["M9", 29.267, 82.833],
  ["M9", 29.267, 84.791],
  ["M9", 29.267, 86.749],
  ["M9", 15.902, 66.428],
  ["M9", 15.902, 68.333],
  ["M9", 15.902, 70.238],
  ["M9", 15.902, 72.143],
  ["M9", 15.902, 74.048],
  ["M9", 15.902, 75.952],
  ["M9", 15.902, 77.857],
  ["M9", 15.902, 79.762],
  ["M9", 15.902, 81.667],
  ["M9", 15.902, 83.572],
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
  ["M9", 82.727, 15.174],
  ["M9", 82.727, 17.139],
  ["M9", 82.727, 19.105],
  ["M9", 82.727, 21.070],
  ["M9", 82.727, 23.035],
  ["M9", 82.727, 25.000],
  ["M9", 82.727, 26.965],
  ["M9", 82.727, 28.930],
  ["M9", 82.727, 30.895],
  ["M9", 82.727, 32.861],
  ["M9", 82.727, 34.826],
  ["M9", 69.362, 13.844],
  ["M9", 69.362, 15.703],
  ["M9", 69.362, 17.562],
  ["M9", 69.362, 19.422],
  ["M9", 69.362, 21.281],
  ["M9", 69.362, 23.141],
  ["M9", 69.362, 25.000],
  ["M9", 69.362, 26.859],
  ["M9", 69.362, 28.719],
  ["M9", 69.362, 30.578],
  ["M9", 69.362, 32.438],
  ["M9", 69.362, 34.297],
  ["M9", 69.362, 36.156],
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
  ["M9", 82.727, 115.174],
  ["M9", 82.727, 117.139],
  ["M9", 82.727, 119.105],
  ["M9", 82.727, 121.070],
  ["M9", 82.727, 123.035],
  ["M9", 82.727, 125.000],
  ["M9", 82.727, 126.965],
  ["M9", 82.727, 128.930],
  ["M9", 82.727, 130.895],
  ["M9", 82.727, 132.861],
  ["M9", 82.727, 134.826],
  ["M9", 69.362, 113.844],
  ["M9", 69.362, 115.703],
  ["M9", 69.362, 117.562],
  ["M9", 69.362, 119.422],
  ["M9", 69.362, 121.281],
  ["M9", 69.362, 123.141],
  ["M9", 69.362, 125.000],
  ["M9", 69.362, 126.859],
  ["M9", 69.362, 128.719],
  ["M9", 69.362, 130.578],
  ["M9", 69.362, 132.438],
  ["M9", 69.362, 134.297],
  ["M9", 69.362, 136.156],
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
  ["M9", 136.187, 69.423],
  ["M9", 136.187, 71.150],
  ["M9", 136.187, 72.877],
  ["M9", 136.187, 74.604],
  ["M9", 136.187, 76.331],
  ["M9", 136.187, 78.058],
  ["M9", 136.187, 79.785],
  ["M9", 122.822, 62.691],
  ["M9", 122.822, 64.591],
  ["M9", 122.822, 66.490],
  ["M9", 122.822, 68.389],
  ["M9", 122.822, 70.288],
  ["M9", 122.822, 72.188],
  ["M9", 122.822, 74.087],
  ["M9", 122.822, 75.986],
  ["M9", 122.822, 77.886],
  ["M9", 122.822, 79.785],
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
