# Bump source points on M9, written by flow/scripts/ir_grid.tcl

[power]
sources.VDD = [
  ["M9", 15.306, 60.040],
  ["M9", 15.306, 64.040],
  ["M9", 15.306, 68.040],
  ["M9", 15.306, 72.040],
  ["M9", 18.206, 60.040],
  ["M9", 18.206, 64.040],
  ["M9", 18.206, 68.040],
  ["M9", 18.206, 72.040],
  ["M9", 21.106, 60.040],
  ["M9", 21.106, 64.040],
  ["M9", 21.106, 68.040],
  ["M9", 21.106, 72.040],
  ["M9", 24.006, 60.040],
  ["M9", 24.006, 64.040],
  ["M9", 24.006, 68.040],
  ["M9", 24.006, 72.040],
  ["M9", 26.906, 60.040],
  ["M9", 26.906, 64.040],
  ["M9", 26.906, 68.040],
  ["M9", 26.906, 72.040],
  ["M9", 29.806, 60.040],
  ["M9", 29.806, 64.040],
  ["M9", 29.806, 68.040],
  ["M9", 29.806, 72.040],
  ["M9", 90.306, 10.040],
  ["M9", 90.306, 14.040],
  ["M9", 90.306, 18.040],
  ["M9", 90.306, 22.040],
  ["M9", 93.206, 10.040],
  ["M9", 93.206, 14.040],
  ["M9", 93.206, 18.040],
  ["M9", 93.206, 22.040],
  ["M9", 96.106, 10.040],
  ["M9", 96.106, 14.040],
  ["M9", 96.106, 18.040],
  ["M9", 96.106, 22.040],
  ["M9", 99.006, 10.040],
  ["M9", 99.006, 14.040],
  ["M9", 99.006, 18.040],
  ["M9", 99.006, 22.040],
  ["M9", 101.906, 10.040],
  ["M9", 101.906, 14.040],
  ["M9", 101.906, 18.040],
  ["M9", 101.906, 22.040],
  ["M9", 104.806, 10.040],
  ["M9", 104.806, 14.040],
  ["M9", 104.806, 18.040],
  ["M9", 104.806, 22.040],
  ["M9", 115.306, 60.040],
  ["M9", 115.306, 64.040],
  ["M9", 115.306, 68.040],
  ["M9", 115.306, 72.040],
  ["M9", 118.206, 60.040],
  ["M9", 118.206, 64.040],
  ["M9", 118.206, 68.040],
  ["M9", 118.206, 72.040],
  ["M9", 121.106, 60.040],
  ["M9", 121.106, 64.040],
  ["M9", 121.106, 68.040],
  ["M9", 121.106, 72.040],
  ["M9", 124.006, 60.040],
  ["M9", 124.006, 64.040],
  ["M9", 124.006, 68.040],
  ["M9", 124.006, 72.040],
  ["M9", 126.906, 60.040],
  ["M9", 126.906, 64.040],
  ["M9", 126.906, 68.040],
  ["M9", 126.906, 72.040],
  ["M9", 129.806, 60.040],
  ["M9", 129.806, 64.040],
  ["M9", 129.806, 68.040],
  ["M9", 129.806, 72.040],
  ["M9", 190.306, 10.040],
  ["M9", 190.306, 14.040],
  ["M9", 190.306, 18.040],
  ["M9", 190.306, 22.040],
  ["M9", 193.206, 10.040],
  ["M9", 193.206, 14.040],
  ["M9", 193.206, 18.040],
  ["M9", 193.206, 22.040],
  ["M9", 196.106, 10.040],
  ["M9", 196.106, 14.040],
  ["M9", 196.106, 18.040],
  ["M9", 196.106, 22.040],
  ["M9", 199.006, 10.040],
  ["M9", 199.006, 14.040],
  ["M9", 199.006, 18.040],
  ["M9", 199.006, 22.040],
  ["M9", 201.906, 10.040],
  ["M9", 201.906, 14.040],
  ["M9", 201.906, 18.040],
  ["M9", 201.906, 22.040],
  ["M9", 204.806, 10.040],
  ["M9", 204.806, 14.040],
  ["M9", 204.806, 18.040],
  ["M9", 204.806, 22.040],
  ["M9", 215.306, 60.040],
  ["M9", 215.306, 64.040],
  ["M9", 215.306, 68.040],
  ["M9", 215.306, 72.040],
  ["M9", 218.206, 60.040],
  ["M9", 218.206, 64.040],
  ["M9", 218.206, 68.040],
  ["M9", 218.206, 72.040],
  ["M9", 221.106, 60.040],
  ["M9", 221.106, 64.040],
  ["M9", 221.106, 68.040],
  ["M9", 221.106, 72.040],
  ["M9", 224.006, 60.040],
  ["M9", 224.006, 64.040],
  ["M9", 224.006, 68.040],
  ["M9", 224.006, 72.040],
  ["M9", 226.906, 60.040],
  ["M9", 226.906, 64.040],
  ["M9", 226.906, 68.040],
  ["M9", 226.906, 72.040],
  ["M9", 229.806, 60.040],
  ["M9", 229.806, 64.040],
  ["M9", 229.806, 68.040],
  ["M9", 229.806, 72.040],
  ["M9", 290.306, 10.040],
  ["M9", 290.306, 14.040],
  ["M9", 290.306, 18.040],
  ["M9", 290.306, 22.040],
  ["M9", 293.206, 10.040],
  ["M9", 293.206, 14.040],
  ["M9", 293.206, 18.040],
  ["M9", 293.206, 22.040],
  ["M9", 296.106, 10.040],
  ["M9", 296.106, 14.040],
  ["M9", 296.106, 18.040],
  ["M9", 296.106, 22.040],
  ["M9", 299.006, 10.040],
  ["M9", 299.006, 14.040],
  ["M9", 299.006, 18.040],
  ["M9", 299.006, 22.040],
  ["M9", 301.906, 10.040],
  ["M9", 301.906, 14.040],
  ["M9", 301.906, 18.040],
  ["M9", 301.906, 22.040],
  ["M9", 304.806, 10.040],
  ["M9", 304.806, 14.040],
  ["M9", 304.806, 18.040],
  ["M9", 304.806, 22.040],
]
sources.VSS = [
  ["M9", 40.306, 10.040],
  ["M9", 40.306, 14.040],
  ["M9", 40.306, 18.040],
  ["M9", 40.306, 22.040],
  ["M9", 43.206, 10.040],
  ["M9", 43.206, 14.040],
  ["M9", 43.206, 18.040],
  ["M9", 43.206, 22.040],
  ["M9", 46.106, 10.040],
  ["M9", 46.106, 14.040],
  ["M9", 46.106, 18.040],
  ["M9", 46.106, 22.040],
  ["M9", 49.006, 10.040],
  ["M9", 49.006, 14.040],
  ["M9", 49.006, 18.040],
  ["M9", 49.006, 22.040],
  ["M9", 51.906, 10.040],
  ["M9", 51.906, 14.040],
  ["M9", 51.906, 18.040],
  ["M9", 51.906, 22.040],
  ["M9", 54.806, 10.040],
  ["M9", 54.806, 14.040],
  ["M9", 54.806, 18.040],
  ["M9", 54.806, 22.040],
  ["M9", 65.306, 60.040],
  ["M9", 65.306, 64.040],
  ["M9", 65.306, 68.040],
  ["M9", 65.306, 72.040],
  ["M9", 68.206, 60.040],
  ["M9", 68.206, 64.040],
  ["M9", 68.206, 68.040],
  ["M9", 68.206, 72.040],
  ["M9", 71.106, 60.040],
  ["M9", 71.106, 64.040],
  ["M9", 71.106, 68.040],
  ["M9", 71.106, 72.040],
  ["M9", 74.006, 60.040],
  ["M9", 74.006, 64.040],
  ["M9", 74.006, 68.040],
  ["M9", 74.006, 72.040],
  ["M9", 76.906, 60.040],
  ["M9", 76.906, 64.040],
  ["M9", 76.906, 68.040],
  ["M9", 76.906, 72.040],
  ["M9", 79.806, 60.040],
  ["M9", 79.806, 64.040],
  ["M9", 79.806, 68.040],
  ["M9", 79.806, 72.040],
  ["M9", 140.306, 10.040],
  ["M9", 140.306, 14.040],
  ["M9", 140.306, 18.040],
  ["M9", 140.306, 22.040],
  ["M9", 143.206, 10.040],
  ["M9", 143.206, 14.040],
  ["M9", 143.206, 18.040],
  ["M9", 143.206, 22.040],
  ["M9", 146.106, 10.040],
  ["M9", 146.106, 14.040],
  ["M9", 146.106, 18.040],
  ["M9", 146.106, 22.040],
  ["M9", 149.006, 10.040],
  ["M9", 149.006, 14.040],
  ["M9", 149.006, 18.040],
  ["M9", 149.006, 22.040],
  ["M9", 151.906, 10.040],
  ["M9", 151.906, 14.040],
  ["M9", 151.906, 18.040],
  ["M9", 151.906, 22.040],
  ["M9", 154.806, 10.040],
  ["M9", 154.806, 14.040],
  ["M9", 154.806, 18.040],
  ["M9", 154.806, 22.040],
  ["M9", 165.306, 60.040],
  ["M9", 165.306, 64.040],
  ["M9", 165.306, 68.040],
  ["M9", 165.306, 72.040],
  ["M9", 168.206, 60.040],
  ["M9", 168.206, 64.040],
  ["M9", 168.206, 68.040],
  ["M9", 168.206, 72.040],
  ["M9", 171.106, 60.040],
  ["M9", 171.106, 64.040],
  ["M9", 171.106, 68.040],
  ["M9", 171.106, 72.040],
  ["M9", 174.006, 60.040],
  ["M9", 174.006, 64.040],
  ["M9", 174.006, 68.040],
  ["M9", 174.006, 72.040],
  ["M9", 176.906, 60.040],
  ["M9", 176.906, 64.040],
  ["M9", 176.906, 68.040],
  ["M9", 176.906, 72.040],
  ["M9", 179.806, 60.040],
  ["M9", 179.806, 64.040],
  ["M9", 179.806, 68.040],
  ["M9", 179.806, 72.040],
  ["M9", 240.306, 10.040],
  ["M9", 240.306, 14.040],
  ["M9", 240.306, 18.040],
  ["M9", 240.306, 22.040],
  ["M9", 243.206, 10.040],
  ["M9", 243.206, 14.040],
  ["M9", 243.206, 18.040],
  ["M9", 243.206, 22.040],
  ["M9", 246.106, 10.040],
  ["M9", 246.106, 14.040],
  ["M9", 246.106, 18.040],
  ["M9", 246.106, 22.040],
  ["M9", 249.006, 10.040],
  ["M9", 249.006, 14.040],
  ["M9", 249.006, 18.040],
  ["M9", 249.006, 22.040],
  ["M9", 251.906, 10.040],
  ["M9", 251.906, 14.040],
  ["M9", 251.906, 18.040],
  ["M9", 251.906, 22.040],
  ["M9", 254.806, 10.040],
  ["M9", 254.806, 14.040],
  ["M9", 254.806, 18.040],
  ["M9", 254.806, 22.040],
  ["M9", 265.306, 60.040],
  ["M9", 265.306, 64.040],
  ["M9", 265.306, 68.040],
  ["M9", 265.306, 72.040],
  ["M9", 268.206, 60.040],
  ["M9", 268.206, 64.040],
  ["M9", 268.206, 68.040],
  ["M9", 268.206, 72.040],
  ["M9", 271.106, 60.040],
  ["M9", 271.106, 64.040],
  ["M9", 271.106, 68.040],
  ["M9", 271.106, 72.040],
  ["M9", 274.006, 60.040],
  ["M9", 274.006, 64.040],
  ["M9", 274.006, 68.040],
  ["M9", 274.006, 72.040],
  ["M9", 276.906, 60.040],
  ["M9", 276.906, 64.040],
  ["M9", 276.906, 68.040],
  ["M9", 276.906, 72.040],
  ["M9", 279.806, 60.040],
  ["M9", 279.806, 64.040],
  ["M9", 279.806, 68.040],
  ["M9", 279.806, 72.040],
]
