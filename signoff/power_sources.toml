# Bump source points on M9, written by flow/scripts/ir_grid.tcl

[power]
sources.VDD = [
  ["M9", 16.556, 60.040],
  ["M9", 16.556, 64.040],
  ["M9", 16.556, 68.040],
  ["M9", 16.556, 72.040],
  ["M9", 20.556, 60.040],
  ["M9", 20.556, 64.040],
  ["M9", 20.556, 68.040],
  ["M9", 20.556, 72.040],
  ["M9", 24.556, 60.040],
  ["M9", 24.556, 64.040],
  ["M9", 24.556, 68.040],
  ["M9", 24.556, 72.040],
  ["M9", 28.556, 60.040],
  ["M9", 28.556, 64.040],
  ["M9", 28.556, 68.040],
  ["M9", 28.556, 72.040],
  ["M9", 91.556, 10.040],
  ["M9", 91.556, 14.040],
  ["M9", 91.556, 18.040],
  ["M9", 91.556, 22.040],
  ["M9", 95.556, 10.040],
  ["M9", 95.556, 14.040],
  ["M9", 95.556, 18.040],
  ["M9", 95.556, 22.040],
  ["M9", 99.556, 10.040],
  ["M9", 99.556, 14.040],
  ["M9", 99.556, 18.040],
  ["M9", 99.556, 22.040],
  ["M9", 103.556, 10.040],
  ["M9", 103.556, 14.040],
  ["M9", 103.556, 18.040],
  ["M9", 103.556, 22.040],
  ["M9", 116.556, 60.040],
  ["M9", 116.556, 64.040],
  ["M9", 116.556, 68.040],
  ["M9", 116.556, 72.040],
  ["M9", 120.556, 60.040],
  ["M9", 120.556, 64.040],
  ["M9", 120.556, 68.040],
  ["M9", 120.556, 72.040],
  ["M9", 124.556, 60.040],
  ["M9", 124.556, 64.040],
  ["M9", 124.556, 68.040],
  ["M9", 124.556, 72.040],
  ["M9", 128.556, 60.040],
  ["M9", 128.556, 64.040],
  ["M9", 128.556, 68.040],
  ["M9", 128.556, 72.040],
  ["M9", 191.556, 10.040],
  ["M9", 191.556, 14.040],
  ["M9", 191.556, 18.040],
  ["M9", 191.556, 22.040],
  ["M9", 195.556, 10.040],
  ["M9", 195.556, 14.040],
  ["M9", 195.556, 18.040],
  ["M9", 195.556, 22.040],
  ["M9", 199.556, 10.040],
  ["M9", 199.556, 14.040],
  ["M9", 199.556, 18.040],
  ["M9", 199.556, 22.040],
  ["M9", 203.556, 10.040],
  ["M9", 203.556, 14.040],
  ["M9", 203.556, 18.040],
  ["M9", 203.556, 22.040],
  ["M9", 216.556, 60.040],
  ["M9", 216.556, 64.040],
  ["M9", 216.556, 68.040],
  ["M9", 216.556, 72.040],
  ["M9", 220.556, 60.040],
  ["M9", 220.556, 64.040],
  ["M9", 220.556, 68.040],
  ["M9", 220.556, 72.040],
  ["M9", 224.556, 60.040],
  ["M9", 224.556, 64.040],
  ["M9", 224.556, 68.040],
  ["M9", 224.556, 72.040],
  ["M9", 228.556, 60.040],
  ["M9", 228.556, 64.040],
  ["M9", 228.556, 68.040],
  ["M9", 228.556, 72.040],
  ["M9", 291.556, 10.040],
  ["M9", 291.556, 14.040],
  ["M9", 291.556, 18.040],
  ["M9", 291.556, 22.040],
  ["M9", 295.556, 10.040],
  ["M9", 295.556, 14.040],
  ["M9", 295.556, 18.040],
  ["M9", 295.556, 22.040],
  ["M9", 299.556, 10.040],
  ["M9", 299.556, 14.040],
  ["M9", 299.556, 18.040],
  ["M9", 299.556, 22.040],
  ["M9", 303.556, 10.040],
  ["M9", 303.556, 14.040],
  ["M9", 303.556, 18.040],
  ["M9", 303.556, 22.040],
]
sources.VSS = [
  ["M9", 41.556, 10.040],
  ["M9", 41.556, 14.040],
  ["M9", 41.556, 18.040],
  ["M9", 41.556, 22.040],
  ["M9", 45.556, 10.040],
  ["M9", 45.556, 14.040],
  ["M9", 45.556, 18.040],
  ["M9", 45.556, 22.040],
  ["M9", 49.556, 10.040],
  ["M9", 49.556, 14.040],
  ["M9", 49.556, 18.040],
  ["M9", 49.556, 22.040],
  ["M9", 53.556, 10.040],
  ["M9", 53.556, 14.040],
  ["M9", 53.556, 18.040],
  ["M9", 53.556, 22.040],
  ["M9", 66.556, 60.040],
  ["M9", 66.556, 64.040],
  ["M9", 66.556, 68.040],
  ["M9", 66.556, 72.040],
  ["M9", 70.556, 60.040],
  ["M9", 70.556, 64.040],
  ["M9", 70.556, 68.040],
  ["M9", 70.556, 72.040],
  ["M9", 74.556, 60.040],
  ["M9", 74.556, 64.040],
  ["M9", 74.556, 68.040],
  ["M9", 74.556, 72.040],
  ["M9", 78.556, 60.040],
  ["M9", 78.556, 64.040],
  ["M9", 78.556, 68.040],
  ["M9", 78.556, 72.040],
  ["M9", 141.556, 10.040],
  ["M9", 141.556, 14.040],
  ["M9", 141.556, 18.040],
  ["M9", 141.556, 22.040],
  ["M9", 145.556, 10.040],
  ["M9", 145.556, 14.040],
  ["M9", 145.556, 18.040],
  ["M9", 145.556, 22.040],
  ["M9", 149.556, 10.040],
  ["M9", 149.556, 14.040],
  ["M9", 149.556, 18.040],
  ["M9", 149.556, 22.040],
  ["M9", 153.556, 10.040],
  ["M9", 153.556, 14.040],
  ["M9", 153.556, 18.040],
  ["M9", 153.556, 22.040],
  ["M9", 166.556, 60.040],
  ["M9", 166.556, 64.040],
  ["M9", 166.556, 68.040],
  ["M9", 166.556, 72.040],
  ["M9", 170.556, 60.040],
  ["M9", 170.556, 64.040],
  ["M9", 170.556, 68.040],
  ["M9", 170.556, 72.040],
  ["M9", 174.556, 60.040],
  ["M9", 174.556, 64.040],
  ["M9", 174.556, 68.040],
  ["M9", 174.556, 72.040],
  ["M9", 178.556, 60.040],
  ["M9", 178.556, 64.040],
  ["M9", 178.556, 68.040],
  ["M9", 178.556, 72.040],
  ["M9", 241.556, 10.040],
  ["M9", 241.556, 14.040],
  ["M9", 241.556, 18.040],
  ["M9", 241.556, 22.040],
  ["M9", 245.556, 10.040],
  ["M9", 245.556, 14.040],
  ["M9", 245.556, 18.040],
  ["M9", 245.556, 22.040],
  ["M9", 249.556, 10.040],
  ["M9", 249.556, 14.040],
  ["M9", 249.556, 18.040],
  ["M9", 249.556, 22.040],
  ["M9", 253.556, 10.040],
  ["M9", 253.556, 14.040],
  ["M9", 253.556, 18.040],
  ["M9", 253.556, 22.040],
  ["M9", 266.556, 60.040],
  ["M9", 266.556, 64.040],
  ["M9", 266.556, 68.040],
  ["M9", 266.556, 72.040],
  ["M9", 270.556, 60.040],
  ["M9", 270.556, 64.040],
  ["M9", 270.556, 68.040],
  ["M9", 270.556, 72.040],
  ["M9", 274.556, 60.040],
  ["M9", 274.556, 64.040],
  ["M9", 274.556, 68.040],
  ["M9", 274.556, 72.040],
  ["M9", 278.556, 60.040],
  ["M9", 278.556, 64.040],
  ["M9", 278.556, 68.040],
  ["M9", 278.556, 72.040],
]
