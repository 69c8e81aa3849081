# Bank partition sign-off
include = "signoff/llc_bank.limits.toml"
design = "designs/llc_bank.json"

[files]
synth = "build/synth/llc_bank/llc_bank.v"
def = "build/flow/llc_bank/final.def"
gds = "build/flow/llc_bank/final.gds"

# Feed points where the top's M7 straps (10.8 um pitch) cross the bank's M6
# supply pins, at u_bank0's place in the top, the copy whose power is judged
[power]
sources.VDD = [
  ["M6", 2.744, 1.977], ["M6", 2.744, 7.377], ["M6", 2.744, 12.777], ["M6", 2.744, 18.177], ["M6", 2.744, 23.577], ["M6", 2.744, 28.977], ["M6", 2.744, 34.377], ["M6", 2.744, 39.777], ["M6", 2.744, 45.177], ["M6", 2.744, 50.577], ["M6", 2.744, 55.977], ["M6", 2.744, 61.377], ["M6", 2.744, 66.777], ["M6", 2.744, 72.177], ["M6", 2.744, 77.577], ["M6", 2.744, 82.977], ["M6", 2.744, 88.377], ["M6", 2.744, 93.777], ["M6", 2.744, 99.177], ["M6", 2.744, 104.577], ["M6", 2.744, 109.977], ["M6", 2.744, 115.377], ["M6", 2.744, 120.777], ["M6", 2.744, 126.177], ["M6", 2.744, 131.577], ["M6", 2.744, 136.977], ["M6", 2.744, 142.377], ["M6", 2.744, 147.777], ["M6", 2.744, 153.177], ["M6", 2.744, 158.577], ["M6", 2.744, 163.977], ["M6", 2.744, 169.377], ["M6", 2.744, 174.777],
  ["M6", 13.544, 1.977], ["M6", 13.544, 7.377], ["M6", 13.544, 12.777], ["M6", 13.544, 18.177], ["M6", 13.544, 23.577], ["M6", 13.544, 28.977], ["M6", 13.544, 34.377], ["M6", 13.544, 39.777], ["M6", 13.544, 45.177], ["M6", 13.544, 50.577], ["M6", 13.544, 55.977], ["M6", 13.544, 61.377], ["M6", 13.544, 66.777], ["M6", 13.544, 72.177], ["M6", 13.544, 77.577], ["M6", 13.544, 82.977], ["M6", 13.544, 88.377], ["M6", 13.544, 93.777], ["M6", 13.544, 99.177], ["M6", 13.544, 104.577], ["M6", 13.544, 109.977], ["M6", 13.544, 115.377], ["M6", 13.544, 120.777], ["M6", 13.544, 126.177], ["M6", 13.544, 131.577], ["M6", 13.544, 136.977], ["M6", 13.544, 142.377], ["M6", 13.544, 147.777], ["M6", 13.544, 153.177], ["M6", 13.544, 158.577], ["M6", 13.544, 163.977], ["M6", 13.544, 169.377], ["M6", 13.544, 174.777],
  ["M6", 24.344, 1.977], ["M6", 24.344, 7.377], ["M6", 24.344, 12.777], ["M6", 24.344, 18.177], ["M6", 24.344, 23.577], ["M6", 24.344, 28.977], ["M6", 24.344, 34.377], ["M6", 24.344, 39.777], ["M6", 24.344, 45.177], ["M6", 24.344, 50.577], ["M6", 24.344, 55.977], ["M6", 24.344, 61.377], ["M6", 24.344, 66.777], ["M6", 24.344, 72.177], ["M6", 24.344, 77.577], ["M6", 24.344, 82.977], ["M6", 24.344, 88.377], ["M6", 24.344, 93.777], ["M6", 24.344, 99.177], ["M6", 24.344, 104.577], ["M6", 24.344, 109.977], ["M6", 24.344, 115.377], ["M6", 24.344, 120.777], ["M6", 24.344, 126.177], ["M6", 24.344, 131.577], ["M6", 24.344, 136.977], ["M6", 24.344, 142.377], ["M6", 24.344, 147.777], ["M6", 24.344, 153.177], ["M6", 24.344, 158.577], ["M6", 24.344, 163.977], ["M6", 24.344, 169.377], ["M6", 24.344, 174.777],
  ["M6", 35.144, 1.977], ["M6", 35.144, 7.377], ["M6", 35.144, 12.777], ["M6", 35.144, 18.177], ["M6", 35.144, 23.577], ["M6", 35.144, 28.977], ["M6", 35.144, 34.377], ["M6", 35.144, 39.777], ["M6", 35.144, 45.177], ["M6", 35.144, 50.577], ["M6", 35.144, 55.977], ["M6", 35.144, 61.377], ["M6", 35.144, 66.777], ["M6", 35.144, 72.177], ["M6", 35.144, 77.577], ["M6", 35.144, 82.977], ["M6", 35.144, 88.377], ["M6", 35.144, 93.777], ["M6", 35.144, 99.177], ["M6", 35.144, 104.577], ["M6", 35.144, 109.977], ["M6", 35.144, 115.377], ["M6", 35.144, 120.777], ["M6", 35.144, 126.177], ["M6", 35.144, 131.577], ["M6", 35.144, 136.977], ["M6", 35.144, 142.377], ["M6", 35.144, 147.777], ["M6", 35.144, 153.177], ["M6", 35.144, 158.577], ["M6", 35.144, 163.977], ["M6", 35.144, 169.377], ["M6", 35.144, 174.777],
  ["M6", 45.944, 1.977], ["M6", 45.944, 7.377], ["M6", 45.944, 12.777], ["M6", 45.944, 18.177], ["M6", 45.944, 23.577], ["M6", 45.944, 28.977], ["M6", 45.944, 34.377], ["M6", 45.944, 39.777], ["M6", 45.944, 45.177], ["M6", 45.944, 50.577], ["M6", 45.944, 55.977], ["M6", 45.944, 61.377], ["M6", 45.944, 66.777], ["M6", 45.944, 72.177], ["M6", 45.944, 77.577], ["M6", 45.944, 82.977], ["M6", 45.944, 88.377], ["M6", 45.944, 93.777], ["M6", 45.944, 99.177], ["M6", 45.944, 104.577], ["M6", 45.944, 109.977], ["M6", 45.944, 115.377], ["M6", 45.944, 120.777], ["M6", 45.944, 126.177], ["M6", 45.944, 131.577], ["M6", 45.944, 136.977], ["M6", 45.944, 142.377], ["M6", 45.944, 147.777], ["M6", 45.944, 153.177], ["M6", 45.944, 158.577], ["M6", 45.944, 163.977], ["M6", 45.944, 169.377], ["M6", 45.944, 174.777],
  ["M6", 56.744, 1.977], ["M6", 56.744, 7.377], ["M6", 56.744, 12.777], ["M6", 56.744, 18.177], ["M6", 56.744, 23.577], ["M6", 56.744, 28.977], ["M6", 56.744, 34.377], ["M6", 56.744, 39.777], ["M6", 56.744, 45.177], ["M6", 56.744, 50.577], ["M6", 56.744, 55.977], ["M6", 56.744, 61.377], ["M6", 56.744, 66.777], ["M6", 56.744, 72.177], ["M6", 56.744, 77.577], ["M6", 56.744, 82.977], ["M6", 56.744, 88.377], ["M6", 56.744, 93.777], ["M6", 56.744, 99.177], ["M6", 56.744, 104.577], ["M6", 56.744, 109.977], ["M6", 56.744, 115.377], ["M6", 56.744, 120.777], ["M6", 56.744, 126.177], ["M6", 56.744, 131.577], ["M6", 56.744, 136.977], ["M6", 56.744, 142.377], ["M6", 56.744, 147.777], ["M6", 56.744, 153.177], ["M6", 56.744, 158.577], ["M6", 56.744, 163.977], ["M6", 56.744, 169.377], ["M6", 56.744, 174.777],
  ["M6", 67.544, 1.977], ["M6", 67.544, 7.377], ["M6", 67.544, 12.777], ["M6", 67.544, 18.177], ["M6", 67.544, 23.577], ["M6", 67.544, 28.977], ["M6", 67.544, 34.377], ["M6", 67.544, 39.777], ["M6", 67.544, 45.177], ["M6", 67.544, 50.577], ["M6", 67.544, 55.977], ["M6", 67.544, 61.377], ["M6", 67.544, 66.777], ["M6", 67.544, 72.177], ["M6", 67.544, 77.577], ["M6", 67.544, 82.977], ["M6", 67.544, 88.377], ["M6", 67.544, 93.777], ["M6", 67.544, 99.177], ["M6", 67.544, 104.577], ["M6", 67.544, 109.977], ["M6", 67.544, 115.377], ["M6", 67.544, 120.777], ["M6", 67.544, 126.177], ["M6", 67.544, 131.577], ["M6", 67.544, 136.977], ["M6", 67.544, 142.377], ["M6", 67.544, 147.777], ["M6", 67.544, 153.177], ["M6", 67.544, 158.577], ["M6", 67.544, 163.977], ["M6", 67.544, 169.377], ["M6", 67.544, 174.777],
  ["M6", 78.344, 1.977], ["M6", 78.344, 7.377], ["M6", 78.344, 12.777], ["M6", 78.344, 18.177], ["M6", 78.344, 23.577], ["M6", 78.344, 28.977], ["M6", 78.344, 34.377], ["M6", 78.344, 39.777], ["M6", 78.344, 45.177], ["M6", 78.344, 50.577], ["M6", 78.344, 55.977], ["M6", 78.344, 61.377], ["M6", 78.344, 66.777], ["M6", 78.344, 72.177], ["M6", 78.344, 77.577], ["M6", 78.344, 82.977], ["M6", 78.344, 88.377], ["M6", 78.344, 93.777], ["M6", 78.344, 99.177], ["M6", 78.344, 104.577], ["M6", 78.344, 109.977], ["M6", 78.344, 115.377], ["M6", 78.344, 120.777], ["M6", 78.344, 126.177], ["M6", 78.344, 131.577], ["M6", 78.344, 136.977], ["M6", 78.344, 142.377], ["M6", 78.344, 147.777], ["M6", 78.344, 153.177], ["M6", 78.344, 158.577], ["M6", 78.344, 163.977], ["M6", 78.344, 169.377], ["M6", 78.344, 174.777],
  ["M6", 89.144, 1.977], ["M6", 89.144, 7.377], ["M6", 89.144, 12.777], ["M6", 89.144, 18.177], ["M6", 89.144, 23.577], ["M6", 89.144, 28.977], ["M6", 89.144, 34.377], ["M6", 89.144, 39.777], ["M6", 89.144, 45.177], ["M6", 89.144, 50.577], ["M6", 89.144, 55.977], ["M6", 89.144, 61.377], ["M6", 89.144, 66.777], ["M6", 89.144, 72.177], ["M6", 89.144, 77.577], ["M6", 89.144, 82.977], ["M6", 89.144, 88.377], ["M6", 89.144, 93.777], ["M6", 89.144, 99.177], ["M6", 89.144, 104.577], ["M6", 89.144, 109.977], ["M6", 89.144, 115.377], ["M6", 89.144, 120.777], ["M6", 89.144, 126.177], ["M6", 89.144, 131.577], ["M6", 89.144, 136.977], ["M6", 89.144, 142.377], ["M6", 89.144, 147.777], ["M6", 89.144, 153.177], ["M6", 89.144, 158.577], ["M6", 89.144, 163.977], ["M6", 89.144, 169.377], ["M6", 89.144, 174.777],
  ["M6", 99.944, 1.977], ["M6", 99.944, 7.377], ["M6", 99.944, 12.777], ["M6", 99.944, 18.177], ["M6", 99.944, 23.577], ["M6", 99.944, 28.977], ["M6", 99.944, 34.377], ["M6", 99.944, 39.777], ["M6", 99.944, 45.177], ["M6", 99.944, 50.577], ["M6", 99.944, 55.977], ["M6", 99.944, 61.377], ["M6", 99.944, 66.777], ["M6", 99.944, 72.177], ["M6", 99.944, 77.577], ["M6", 99.944, 82.977], ["M6", 99.944, 88.377], ["M6", 99.944, 93.777], ["M6", 99.944, 99.177], ["M6", 99.944, 104.577], ["M6", 99.944, 109.977], ["M6", 99.944, 115.377], ["M6", 99.944, 120.777], ["M6", 99.944, 126.177], ["M6", 99.944, 131.577], ["M6", 99.944, 136.977], ["M6", 99.944, 142.377], ["M6", 99.944, 147.777], ["M6", 99.944, 153.177], ["M6", 99.944, 158.577], ["M6", 99.944, 163.977], ["M6", 99.944, 169.377], ["M6", 99.944, 174.777],
  ["M6", 110.744, 1.977], ["M6", 110.744, 7.377], ["M6", 110.744, 12.777], ["M6", 110.744, 18.177], ["M6", 110.744, 23.577], ["M6", 110.744, 28.977], ["M6", 110.744, 34.377], ["M6", 110.744, 39.777], ["M6", 110.744, 45.177], ["M6", 110.744, 50.577], ["M6", 110.744, 55.977], ["M6", 110.744, 61.377], ["M6", 110.744, 66.777], ["M6", 110.744, 72.177], ["M6", 110.744, 77.577], ["M6", 110.744, 82.977], ["M6", 110.744, 88.377], ["M6", 110.744, 93.777], ["M6", 110.744, 99.177], ["M6", 110.744, 104.577], ["M6", 110.744, 109.977], ["M6", 110.744, 115.377], ["M6", 110.744, 120.777], ["M6", 110.744, 126.177], ["M6", 110.744, 131.577], ["M6", 110.744, 136.977], ["M6", 110.744, 142.377], ["M6", 110.744, 147.777], ["M6", 110.744, 153.177], ["M6", 110.744, 158.577], ["M6", 110.744, 163.977], ["M6", 110.744, 169.377], ["M6", 110.744, 174.777],
]
sources.VSS = [
  ["M6", 1.976, 1.593], ["M6", 1.976, 6.993], ["M6", 1.976, 12.393], ["M6", 1.976, 17.793], ["M6", 1.976, 23.193], ["M6", 1.976, 28.593], ["M6", 1.976, 33.993], ["M6", 1.976, 39.393], ["M6", 1.976, 44.793], ["M6", 1.976, 50.193], ["M6", 1.976, 55.593], ["M6", 1.976, 60.993], ["M6", 1.976, 66.393], ["M6", 1.976, 71.793], ["M6", 1.976, 77.193], ["M6", 1.976, 82.593], ["M6", 1.976, 87.993], ["M6", 1.976, 93.393], ["M6", 1.976, 98.793], ["M6", 1.976, 104.193], ["M6", 1.976, 109.593], ["M6", 1.976, 114.993], ["M6", 1.976, 120.393], ["M6", 1.976, 125.793], ["M6", 1.976, 131.193], ["M6", 1.976, 136.593], ["M6", 1.976, 141.993], ["M6", 1.976, 147.393], ["M6", 1.976, 152.793], ["M6", 1.976, 158.193], ["M6", 1.976, 163.593], ["M6", 1.976, 168.993], ["M6", 1.976, 174.393],
  ["M6", 12.776, 1.593], ["M6", 12.776, 6.993], ["M6", 12.776, 12.393], ["M6", 12.776, 17.793], ["M6", 12.776, 23.193], ["M6", 12.776, 28.593], ["M6", 12.776, 33.993], ["M6", 12.776, 39.393], ["M6", 12.776, 44.793], ["M6", 12.776, 50.193], ["M6", 12.776, 55.593], ["M6", 12.776, 60.993], ["M6", 12.776, 66.393], ["M6", 12.776, 71.793], ["M6", 12.776, 77.193], ["M6", 12.776, 82.593], ["M6", 12.776, 87.993], ["M6", 12.776, 93.393], ["M6", 12.776, 98.793], ["M6", 12.776, 104.193], ["M6", 12.776, 109.593], ["M6", 12.776, 114.993], ["M6", 12.776, 120.393], ["M6", 12.776, 125.793], ["M6", 12.776, 131.193], ["M6", 12.776, 136.593], ["M6", 12.776, 141.993], ["M6", 12.776, 147.393], ["M6", 12.776, 152.793], ["M6", 12.776, 158.193], ["M6", 12.776, 163.593], ["M6", 12.776, 168.993], ["M6", 12.776, 174.393],
  ["M6", 23.576, 1.593], ["M6", 23.576, 6.993], ["M6", 23.576, 12.393], ["M6", 23.576, 17.793], ["M6", 23.576, 23.193], ["M6", 23.576, 28.593], ["M6", 23.576, 33.993], ["M6", 23.576, 39.393], ["M6", 23.576, 44.793], ["M6", 23.576, 50.193], ["M6", 23.576, 55.593], ["M6", 23.576, 60.993], ["M6", 23.576, 66.393], ["M6", 23.576, 71.793], ["M6", 23.576, 77.193], ["M6", 23.576, 82.593], ["M6", 23.576, 87.993], ["M6", 23.576, 93.393], ["M6", 23.576, 98.793], ["M6", 23.576, 104.193], ["M6", 23.576, 109.593], ["M6", 23.576, 114.993], ["M6", 23.576, 120.393], ["M6", 23.576, 125.793], ["M6", 23.576, 131.193], ["M6", 23.576, 136.593], ["M6", 23.576, 141.993], ["M6", 23.576, 147.393], ["M6", 23.576, 152.793], ["M6", 23.576, 158.193], ["M6", 23.576, 163.593], ["M6", 23.576, 168.993], ["M6", 23.576, 174.393],
  ["M6", 34.376, 1.593], ["M6", 34.376, 6.993], ["M6", 34.376, 12.393], ["M6", 34.376, 17.793], ["M6", 34.376, 23.193], ["M6", 34.376, 28.593], ["M6", 34.376, 33.993], ["M6", 34.376, 39.393], ["M6", 34.376, 44.793], ["M6", 34.376, 50.193], ["M6", 34.376, 55.593], ["M6", 34.376, 60.993], ["M6", 34.376, 66.393], ["M6", 34.376, 71.793], ["M6", 34.376, 77.193], ["M6", 34.376, 82.593], ["M6", 34.376, 87.993], ["M6", 34.376, 93.393], ["M6", 34.376, 98.793], ["M6", 34.376, 104.193], ["M6", 34.376, 109.593], ["M6", 34.376, 114.993], ["M6", 34.376, 120.393], ["M6", 34.376, 125.793], ["M6", 34.376, 131.193], ["M6", 34.376, 136.593], ["M6", 34.376, 141.993], ["M6", 34.376, 147.393], ["M6", 34.376, 152.793], ["M6", 34.376, 158.193], ["M6", 34.376, 163.593], ["M6", 34.376, 168.993], ["M6", 34.376, 174.393],
  ["M6", 45.176, 1.593], ["M6", 45.176, 6.993], ["M6", 45.176, 12.393], ["M6", 45.176, 17.793], ["M6", 45.176, 23.193], ["M6", 45.176, 28.593], ["M6", 45.176, 33.993], ["M6", 45.176, 39.393], ["M6", 45.176, 44.793], ["M6", 45.176, 50.193], ["M6", 45.176, 55.593], ["M6", 45.176, 60.993], ["M6", 45.176, 66.393], ["M6", 45.176, 71.793], ["M6", 45.176, 77.193], ["M6", 45.176, 82.593], ["M6", 45.176, 87.993], ["M6", 45.176, 93.393], ["M6", 45.176, 98.793], ["M6", 45.176, 104.193], ["M6", 45.176, 109.593], ["M6", 45.176, 114.993], ["M6", 45.176, 120.393], ["M6", 45.176, 125.793], ["M6", 45.176, 131.193], ["M6", 45.176, 136.593], ["M6", 45.176, 141.993], ["M6", 45.176, 147.393], ["M6", 45.176, 152.793], ["M6", 45.176, 158.193], ["M6", 45.176, 163.593], ["M6", 45.176, 168.993], ["M6", 45.176, 174.393],
  ["M6", 55.976, 1.593], ["M6", 55.976, 6.993], ["M6", 55.976, 12.393], ["M6", 55.976, 17.793], ["M6", 55.976, 23.193], ["M6", 55.976, 28.593], ["M6", 55.976, 33.993], ["M6", 55.976, 39.393], ["M6", 55.976, 44.793], ["M6", 55.976, 50.193], ["M6", 55.976, 55.593], ["M6", 55.976, 60.993], ["M6", 55.976, 66.393], ["M6", 55.976, 71.793], ["M6", 55.976, 77.193], ["M6", 55.976, 82.593], ["M6", 55.976, 87.993], ["M6", 55.976, 93.393], ["M6", 55.976, 98.793], ["M6", 55.976, 104.193], ["M6", 55.976, 109.593], ["M6", 55.976, 114.993], ["M6", 55.976, 120.393], ["M6", 55.976, 125.793], ["M6", 55.976, 131.193], ["M6", 55.976, 136.593], ["M6", 55.976, 141.993], ["M6", 55.976, 147.393], ["M6", 55.976, 152.793], ["M6", 55.976, 158.193], ["M6", 55.976, 163.593], ["M6", 55.976, 168.993], ["M6", 55.976, 174.393],
  ["M6", 66.776, 1.593], ["M6", 66.776, 6.993], ["M6", 66.776, 12.393], ["M6", 66.776, 17.793], ["M6", 66.776, 23.193], ["M6", 66.776, 28.593], ["M6", 66.776, 33.993], ["M6", 66.776, 39.393], ["M6", 66.776, 44.793], ["M6", 66.776, 50.193], ["M6", 66.776, 55.593], ["M6", 66.776, 60.993], ["M6", 66.776, 66.393], ["M6", 66.776, 71.793], ["M6", 66.776, 77.193], ["M6", 66.776, 82.593], ["M6", 66.776, 87.993], ["M6", 66.776, 93.393], ["M6", 66.776, 98.793], ["M6", 66.776, 104.193], ["M6", 66.776, 109.593], ["M6", 66.776, 114.993], ["M6", 66.776, 120.393], ["M6", 66.776, 125.793], ["M6", 66.776, 131.193], ["M6", 66.776, 136.593], ["M6", 66.776, 141.993], ["M6", 66.776, 147.393], ["M6", 66.776, 152.793], ["M6", 66.776, 158.193], ["M6", 66.776, 163.593], ["M6", 66.776, 168.993], ["M6", 66.776, 174.393],
  ["M6", 77.576, 1.593], ["M6", 77.576, 6.993], ["M6", 77.576, 12.393], ["M6", 77.576, 17.793], ["M6", 77.576, 23.193], ["M6", 77.576, 28.593], ["M6", 77.576, 33.993], ["M6", 77.576, 39.393], ["M6", 77.576, 44.793], ["M6", 77.576, 50.193], ["M6", 77.576, 55.593], ["M6", 77.576, 60.993], ["M6", 77.576, 66.393], ["M6", 77.576, 71.793], ["M6", 77.576, 77.193], ["M6", 77.576, 82.593], ["M6", 77.576, 87.993], ["M6", 77.576, 93.393], ["M6", 77.576, 98.793], ["M6", 77.576, 104.193], ["M6", 77.576, 109.593], ["M6", 77.576, 114.993], ["M6", 77.576, 120.393], ["M6", 77.576, 125.793], ["M6", 77.576, 131.193], ["M6", 77.576, 136.593], ["M6", 77.576, 141.993], ["M6", 77.576, 147.393], ["M6", 77.576, 152.793], ["M6", 77.576, 158.193], ["M6", 77.576, 163.593], ["M6", 77.576, 168.993], ["M6", 77.576, 174.393],
  ["M6", 88.376, 1.593], ["M6", 88.376, 6.993], ["M6", 88.376, 12.393], ["M6", 88.376, 17.793], ["M6", 88.376, 23.193], ["M6", 88.376, 28.593], ["M6", 88.376, 33.993], ["M6", 88.376, 39.393], ["M6", 88.376, 44.793], ["M6", 88.376, 50.193], ["M6", 88.376, 55.593], ["M6", 88.376, 60.993], ["M6", 88.376, 66.393], ["M6", 88.376, 71.793], ["M6", 88.376, 77.193], ["M6", 88.376, 82.593], ["M6", 88.376, 87.993], ["M6", 88.376, 93.393], ["M6", 88.376, 98.793], ["M6", 88.376, 104.193], ["M6", 88.376, 109.593], ["M6", 88.376, 114.993], ["M6", 88.376, 120.393], ["M6", 88.376, 125.793], ["M6", 88.376, 131.193], ["M6", 88.376, 136.593], ["M6", 88.376, 141.993], ["M6", 88.376, 147.393], ["M6", 88.376, 152.793], ["M6", 88.376, 158.193], ["M6", 88.376, 163.593], ["M6", 88.376, 168.993], ["M6", 88.376, 174.393],
  ["M6", 99.176, 1.593], ["M6", 99.176, 6.993], ["M6", 99.176, 12.393], ["M6", 99.176, 17.793], ["M6", 99.176, 23.193], ["M6", 99.176, 28.593], ["M6", 99.176, 33.993], ["M6", 99.176, 39.393], ["M6", 99.176, 44.793], ["M6", 99.176, 50.193], ["M6", 99.176, 55.593], ["M6", 99.176, 60.993], ["M6", 99.176, 66.393], ["M6", 99.176, 71.793], ["M6", 99.176, 77.193], ["M6", 99.176, 82.593], ["M6", 99.176, 87.993], ["M6", 99.176, 93.393], ["M6", 99.176, 98.793], ["M6", 99.176, 104.193], ["M6", 99.176, 109.593], ["M6", 99.176, 114.993], ["M6", 99.176, 120.393], ["M6", 99.176, 125.793], ["M6", 99.176, 131.193], ["M6", 99.176, 136.593], ["M6", 99.176, 141.993], ["M6", 99.176, 147.393], ["M6", 99.176, 152.793], ["M6", 99.176, 158.193], ["M6", 99.176, 163.593], ["M6", 99.176, 168.993], ["M6", 99.176, 174.393],
  ["M6", 109.976, 1.593], ["M6", 109.976, 6.993], ["M6", 109.976, 12.393], ["M6", 109.976, 17.793], ["M6", 109.976, 23.193], ["M6", 109.976, 28.593], ["M6", 109.976, 33.993], ["M6", 109.976, 39.393], ["M6", 109.976, 44.793], ["M6", 109.976, 50.193], ["M6", 109.976, 55.593], ["M6", 109.976, 60.993], ["M6", 109.976, 66.393], ["M6", 109.976, 71.793], ["M6", 109.976, 77.193], ["M6", 109.976, 82.593], ["M6", 109.976, 87.993], ["M6", 109.976, 93.393], ["M6", 109.976, 98.793], ["M6", 109.976, 104.193], ["M6", 109.976, 109.593], ["M6", 109.976, 114.993], ["M6", 109.976, 120.393], ["M6", 109.976, 125.793], ["M6", 109.976, 131.193], ["M6", 109.976, 136.593], ["M6", 109.976, 141.993], ["M6", 109.976, 147.393], ["M6", 109.976, 152.793], ["M6", 109.976, 158.193], ["M6", 109.976, 163.593], ["M6", 109.976, 168.993], ["M6", 109.976, 174.393],
]

# Port budgets of the partition: 65% of the period outside, 35% inside
[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0, 65]
output_pct = [0, 65]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["shift"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[mode]]
name = "func"
sdc = ["constraints/llc_bank.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/llc_bank.shift.sdc"]

# SRAMs, with the project's own behavioural models
[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "fakeram_32x46"
model = ["models/fakeram_32x46.v"]

# Top-level register files, for the bench that tests the bank where it stands
[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

# Inputs that the bank does not read
[[allow]]
what = "unread_input"
names = ["wb_done_error"]
reason = "a B error frees the victim buffer exactly as an OKAY response does and is reported nowhere (doc/interface.rst, AXI side), so the bit has no reader; it stays on the port list that the top and the bank share"

# Scan chains
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after global placement"

# Faults in the bank's protocol rules that the bench must catch
# They stand in for the mutants check while it can't read this RTL (see tb/pending).
[[fault]]
patch = "tests/faults/shared_victim_way.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/victim_with_pending_write.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/stale_tag_copy.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/no_forwarding.patch"
fails = "bench"
