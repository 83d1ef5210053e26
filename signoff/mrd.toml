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
  ["M9", 31.160, 14.123],
  ["M9", 31.160, 16.101],
  ["M9", 31.160, 18.078],
  ["M9", 31.160, 20.056],
  ["M9", 31.160, 22.034],
  ["M9", 31.160, 24.011],
  ["M9", 31.160, 25.989],
  ["M9", 31.160, 27.966],
  ["M9", 31.160, 29.944],
  ["M9", 31.160, 31.922],
  ["M9", 31.160, 33.899],
  ["M9", 31.160, 35.877],
  ["M9", 20.360, 13.393],
  ["M9", 20.360, 15.328],
  ["M9", 20.360, 17.262],
  ["M9", 20.360, 19.197],
  ["M9", 20.360, 21.131],
  ["M9", 20.360, 23.066],
  ["M9", 20.360, 25.000],
  ["M9", 20.360, 26.934],
  ["M9", 20.360, 28.869],
  ["M9", 20.360, 30.803],
  ["M9", 20.360, 32.738],
  ["M9", 20.360, 34.672],
  ["M9", 20.360, 36.607],
  ["M9", 31.160, 114.123],
  ["M9", 31.160, 116.101],
  ["M9", 31.160, 118.078],
  ["M9", 31.160, 120.056],
  ["M9", 31.160, 122.034],
  ["M9", 31.160, 124.011],
  ["M9", 31.160, 125.989],
  ["M9", 31.160, 127.966],
  ["M9", 31.160, 129.944],
  ["M9", 31.160, 131.922],
  ["M9", 31.160, 133.899],
  ["M9", 31.160, 135.877],
  ["M9", 20.360, 113.393],
  ["M9", 20.360, 115.328],
  ["M9", 20.360, 117.262],
  ["M9", 20.360, 119.197],
  ["M9", 20.360, 121.131],
  ["M9", 20.360, 123.066],
  ["M9", 20.360, 125.000],
  ["M9", 20.360, 126.934],
  ["M9", 20.360, 128.869],
  ["M9", 20.360, 130.803],
  ["M9", 20.360, 132.738],
  ["M9", 20.360, 134.672],
  ["M9", 20.360, 136.607],
  ["M9", 85.160, 67.718],
  ["M9", 85.160, 69.539],
  ["M9", 85.160, 71.359],
  ["M9", 85.160, 73.180],
  ["M9", 85.160, 75.000],
  ["M9", 85.160, 76.820],
  ["M9", 85.160, 78.641],
  ["M9", 85.160, 80.461],
  ["M9", 85.160, 82.282],
  ["M9", 74.360, 62.516],
  ["M9", 74.360, 64.437],
  ["M9", 74.360, 66.358],
  ["M9", 74.360, 68.278],
  ["M9", 74.360, 70.199],
  ["M9", 74.360, 72.119],
  ["M9", 74.360, 74.040],
  ["M9", 74.360, 75.960],
  ["M9", 74.360, 77.881],
  ["M9", 74.360, 79.801],
  ["M9", 74.360, 81.722],
  ["M9", 74.360, 83.642],
  ["M9", 74.360, 85.563],
  ["M9", 74.360, 87.484],
  ["M9", 63.560, 69.963],
  ["M9", 63.560, 71.642],
  ["M9", 63.560, 73.321],
  ["M9", 63.560, 75.000],
  ["M9", 63.560, 76.679],
  ["M9", 63.560, 78.358],
  ["M9", 63.560, 80.037],
  ["M9", 128.360, 12.960],
  ["M9", 128.360, 14.812],
  ["M9", 128.360, 16.665],
  ["M9", 128.360, 18.517],
  ["M9", 128.360, 20.369],
  ["M9", 128.360, 22.222],
  ["M9", 128.360, 24.074],
  ["M9", 128.360, 25.926],
  ["M9", 128.360, 27.778],
  ["M9", 128.360, 29.631],
  ["M9", 128.360, 31.483],
  ["M9", 128.360, 33.335],
  ["M9", 128.360, 35.188],
  ["M9", 128.360, 37.040],
  ["M9", 117.560, 14.955],
  ["M9", 117.560, 16.782],
  ["M9", 117.560, 18.608],
  ["M9", 117.560, 20.434],
  ["M9", 117.560, 22.261],
  ["M9", 117.560, 24.087],
  ["M9", 117.560, 25.913],
  ["M9", 117.560, 27.739],
  ["M9", 117.560, 29.566],
  ["M9", 117.560, 31.392],
  ["M9", 117.560, 33.218],
  ["M9", 117.560, 35.045],
]
sources.VSS = [
  ["M9", 36.560, 70.244],
  ["M9", 36.560, 72.147],
  ["M9", 36.560, 74.049],
  ["M9", 36.560, 75.951],
  ["M9", 36.560, 77.853],
  ["M9", 36.560, 79.756],
  ["M9", 25.760, 62.523],
  ["M9", 25.760, 64.443],
  ["M9", 25.760, 66.362],
  ["M9", 25.760, 68.282],
  ["M9", 25.760, 70.201],
  ["M9", 25.760, 72.121],
  ["M9", 25.760, 74.040],
  ["M9", 25.760, 75.960],
  ["M9", 25.760, 77.879],
  ["M9", 25.760, 79.799],
  ["M9", 25.760, 81.718],
  ["M9", 25.760, 83.638],
  ["M9", 25.760, 85.557],
  ["M9", 25.760, 87.477],
  ["M9", 14.960, 67.554],
  ["M9", 14.960, 69.415],
  ["M9", 14.960, 71.277],
  ["M9", 14.960, 73.138],
  ["M9", 14.960, 75.000],
  ["M9", 14.960, 76.862],
  ["M9", 14.960, 78.723],
  ["M9", 14.960, 80.585],
  ["M9", 14.960, 82.446],
  ["M9", 79.760, 13.442],
  ["M9", 79.760, 15.368],
  ["M9", 79.760, 17.295],
  ["M9", 79.760, 19.221],
  ["M9", 79.760, 21.147],
  ["M9", 79.760, 23.074],
  ["M9", 79.760, 25.000],
  ["M9", 79.760, 26.926],
  ["M9", 79.760, 28.853],
  ["M9", 79.760, 30.779],
  ["M9", 79.760, 32.705],
  ["M9", 79.760, 34.632],
  ["M9", 79.760, 36.558],
  ["M9", 68.960, 14.056],
  ["M9", 68.960, 16.046],
  ["M9", 68.960, 18.036],
  ["M9", 68.960, 20.026],
  ["M9", 68.960, 22.015],
  ["M9", 68.960, 24.005],
  ["M9", 68.960, 25.995],
  ["M9", 68.960, 27.985],
  ["M9", 68.960, 29.974],
  ["M9", 68.960, 31.964],
  ["M9", 68.960, 33.954],
  ["M9", 68.960, 35.944],
  ["M9", 79.760, 113.442],
  ["M9", 79.760, 115.368],
  ["M9", 79.760, 117.295],
  ["M9", 79.760, 119.221],
  ["M9", 79.760, 121.147],
  ["M9", 79.760, 123.074],
  ["M9", 79.760, 125.000],
  ["M9", 79.760, 126.926],
  ["M9", 79.760, 128.853],
  ["M9", 79.760, 130.779],
  ["M9", 79.760, 132.705],
  ["M9", 79.760, 134.632],
  ["M9", 79.760, 136.558],
  ["M9", 68.960, 114.056],
  ["M9", 68.960, 116.046],
  ["M9", 68.960, 118.036],
  ["M9", 68.960, 120.026],
  ["M9", 68.960, 122.015],
  ["M9", 68.960, 124.005],
  ["M9", 68.960, 125.995],
  ["M9", 68.960, 127.985],
  ["M9", 68.960, 129.974],
  ["M9", 68.960, 131.964],
  ["M9", 68.960, 133.954],
  ["M9", 68.960, 135.944],
  ["M9", 133.760, 66.083],
  ["M9", 133.760, 68.060],
  ["M9", 133.760, 70.037],
  ["M9", 133.760, 72.014],
  ["M9", 133.760, 73.992],
  ["M9", 133.760, 75.969],
  ["M9", 133.760, 77.946],
  ["M9", 133.760, 79.923],
  ["M9", 133.760, 81.900],
  ["M9", 122.960, 62.668],
  ["M9", 122.960, 64.591],
  ["M9", 122.960, 66.514],
  ["M9", 122.960, 68.437],
  ["M9", 122.960, 70.361],
  ["M9", 122.960, 72.284],
  ["M9", 122.960, 74.207],
  ["M9", 122.960, 76.130],
  ["M9", 122.960, 78.054],
  ["M9", 122.960, 79.977],
  ["M9", 122.960, 81.900],
]
