# Bump source points on M9, written by flow/scripts/ir_grid.tcl

[power]
sources.VDD = [
  ["M9", 17.250, 59.500],
  ["M9", 17.250, 63.500],
  ["M9", 17.250, 67.500],
  ["M9", 17.250, 71.500],
  ["M9", 20.150, 59.500],
  ["M9", 20.150, 63.500],
  ["M9", 20.150, 67.500],
  ["M9", 20.150, 71.500],
  ["M9", 23.050, 59.500],
  ["M9", 23.050, 63.500],
  ["M9", 23.050, 67.500],
  ["M9", 23.050, 71.500],
  ["M9", 25.950, 59.500],
  ["M9", 25.950, 63.500],
  ["M9", 25.950, 67.500],
  ["M9", 25.950, 71.500],
  ["M9", 28.850, 59.500],
  ["M9", 28.850, 63.500],
  ["M9", 28.850, 67.500],
  ["M9", 28.850, 71.500],
  ["M9", 31.750, 59.500],
  ["M9", 31.750, 63.500],
  ["M9", 31.750, 67.500],
  ["M9", 31.750, 71.500],
  ["M9", 92.250, 9.500],
  ["M9", 92.250, 13.500],
  ["M9", 92.250, 17.500],
  ["M9", 92.250, 21.500],
  ["M9", 95.150, 9.500],
  ["M9", 95.150, 13.500],
  ["M9", 95.150, 17.500],
  ["M9", 95.150, 21.500],
  ["M9", 98.050, 9.500],
  ["M9", 98.050, 13.500],
  ["M9", 98.050, 17.500],
  ["M9", 98.050, 21.500],
  ["M9", 100.950, 9.500],
  ["M9", 100.950, 13.500],
  ["M9", 100.950, 17.500],
  ["M9", 100.950, 21.500],
  ["M9", 103.850, 9.500],
  ["M9", 103.850, 13.500],
  ["M9", 103.850, 17.500],
  ["M9", 103.850, 21.500],
  ["M9", 106.750, 9.500],
  ["M9", 106.750, 13.500],
  ["M9", 106.750, 17.500],
  ["M9", 106.750, 21.500],
  ["M9", 117.250, 59.500],
  ["M9", 117.250, 63.500],
  ["M9", 117.250, 67.500],
  ["M9", 117.250, 71.500],
  ["M9", 120.150, 59.500],
  ["M9", 120.150, 63.500],
  ["M9", 120.150, 67.500],
  ["M9", 120.150, 71.500],
  ["M9", 123.050, 59.500],
  ["M9", 123.050, 63.500],
  ["M9", 123.050, 67.500],
  ["M9", 123.050, 71.500],
  ["M9", 125.950, 59.500],
  ["M9", 125.950, 63.500],
  ["M9", 125.950, 67.500],
  ["M9", 125.950, 71.500],
  ["M9", 128.850, 59.500],
  ["M9", 128.850, 63.500],
  ["M9", 128.850, 67.500],
  ["M9", 128.850, 71.500],
  ["M9", 131.750, 59.500],
  ["M9", 131.750, 63.500],
  ["M9", 131.750, 67.500],
  ["M9", 131.750, 71.500],
  ["M9", 192.250, 9.500],
  ["M9", 192.250, 13.500],
  ["M9", 192.250, 17.500],
  ["M9", 192.250, 21.500],
  ["M9", 195.150, 9.500],
  ["M9", 195.150, 13.500],
  ["M9", 195.150, 17.500],
  ["M9", 195.150, 21.500],
  ["M9", 198.050, 9.500],
  ["M9", 198.050, 13.500],
  ["M9", 198.050, 17.500],
  ["M9", 198.050, 21.500],
  ["M9", 200.950, 9.500],
  ["M9", 200.950, 13.500],
  ["M9", 200.950, 17.500],
  ["M9", 200.950, 21.500],
  ["M9", 203.850, 9.500],
  ["M9", 203.850, 13.500],
  ["M9", 203.850, 17.500],
  ["M9", 203.850, 21.500],
  ["M9", 206.750, 9.500],
  ["M9", 206.750, 13.500],
  ["M9", 206.750, 17.500],
  ["M9", 206.750, 21.500],
  ["M9", 217.250, 59.500],
  ["M9", 217.250, 63.500],
  ["M9", 217.250, 67.500],
  ["M9", 217.250, 71.500],
  ["M9", 220.150, 59.500],
  ["M9", 220.150, 63.500],
  ["M9", 220.150, 67.500],
  ["M9", 220.150, 71.500],
  ["M9", 223.050, 59.500],
  ["M9", 223.050, 63.500],
  ["M9", 223.050, 67.500],
  ["M9", 223.050, 71.500],
  ["M9", 225.950, 59.500],
  ["M9", 225.950, 63.500],
  ["M9", 225.950, 67.500],
  ["M9", 225.950, 71.500],
  ["M9", 228.850, 59.500],
  ["M9", 228.850, 63.500],
  ["M9", 228.850, 67.500],
  ["M9", 228.850, 71.500],
  ["M9", 231.750, 59.500],
  ["M9", 231.750, 63.500],
  ["M9", 231.750, 67.500],
  ["M9", 231.750, 71.500],
  ["M9", 292.250, 9.500],
  ["M9", 292.250, 13.500],
  ["M9", 292.250, 17.500],
  ["M9", 292.250, 21.500],
  ["M9", 295.150, 9.500],
  ["M9", 295.150, 13.500],
  ["M9", 295.150, 17.500],
  ["M9", 295.150, 21.500],
  ["M9", 298.050, 9.500],
  ["M9", 298.050, 13.500],
  ["M9", 298.050, 17.500],
  ["M9", 298.050, 21.500],
  ["M9", 300.950, 9.500],
  ["M9", 300.950, 13.500],
  ["M9", 300.950, 17.500],
  ["M9", 300.950, 21.500],
  ["M9", 303.850, 9.500],
  ["M9", 303.850, 13.500],
  ["M9", 303.850, 17.500],
  ["M9", 303.850, 21.500],
  ["M9", 306.750, 9.500],
  ["M9", 306.750, 13.500],
  ["M9", 306.750, 17.500],
  ["M9", 306.750, 21.500],
]
sources.VSS = [
  ["M9", 42.250, 9.500],
  ["M9", 42.250, 13.500],
  ["M9", 42.250, 17.500],
  ["M9", 42.250, 21.500],
  ["M9", 45.150, 9.500],
  ["M9", 45.150, 13.500],
  ["M9", 45.150, 17.500],
  ["M9", 45.150, 21.500],
  ["M9", 48.050, 9.500],
  ["M9", 48.050, 13.500],
  ["M9", 48.050, 17.500],
  ["M9", 48.050, 21.500],
  ["M9", 50.950, 9.500],
  ["M9", 50.950, 13.500],
  ["M9", 50.950, 17.500],
  ["M9", 50.950, 21.500],
  ["M9", 53.850, 9.500],
  ["M9", 53.850, 13.500],
  ["M9", 53.850, 17.500],
  ["M9", 53.850, 21.500],
  ["M9", 56.750, 9.500],
  ["M9", 56.750, 13.500],
  ["M9", 56.750, 17.500],
  ["M9", 56.750, 21.500],
  ["M9", 67.250, 59.500],
  ["M9", 67.250, 63.500],
  ["M9", 67.250, 67.500],
  ["M9", 67.250, 71.500],
  ["M9", 70.150, 59.500],
  ["M9", 70.150, 63.500],
  ["M9", 70.150, 67.500],
  ["M9", 70.150, 71.500],
  ["M9", 73.050, 59.500],
  ["M9", 73.050, 63.500],
  ["M9", 73.050, 67.500],
  ["M9", 73.050, 71.500],
  ["M9", 75.950, 59.500],
  ["M9", 75.950, 63.500],
  ["M9", 75.950, 67.500],
  ["M9", 75.950, 71.500],
  ["M9", 78.850, 59.500],
  ["M9", 78.850, 63.500],
  ["M9", 78.850, 67.500],
  ["M9", 78.850, 71.500],
  ["M9", 81.750, 59.500],
  ["M9", 81.750, 63.500],
  ["M9", 81.750, 67.500],
  ["M9", 81.750, 71.500],
  ["M9", 142.250, 9.500],
  ["M9", 142.250, 13.500],
  ["M9", 142.250, 17.500],
  ["M9", 142.250, 21.500],
  ["M9", 145.150, 9.500],
  ["M9", 145.150, 13.500],
  ["M9", 145.150, 17.500],
  ["M9", 145.150, 21.500],
  ["M9", 148.050, 9.500],
  ["M9", 148.050, 13.500],
  ["M9", 148.050, 17.500],
  ["M9", 148.050, 21.500],
  ["M9", 150.950, 9.500],
  ["M9", 150.950, 13.500],
  ["M9", 150.950, 17.500],
  ["M9", 150.950, 21.500],
  ["M9", 153.850, 9.500],
  ["M9", 153.850, 13.500],
  ["M9", 153.850, 17.500],
  ["M9", 153.850, 21.500],
  ["M9", 156.750, 9.500],
  ["M9", 156.750, 13.500],
  ["M9", 156.750, 17.500],
  ["M9", 156.750, 21.500],
  ["M9", 167.250, 59.500],
  ["M9", 167.250, 63.500],
  ["M9", 167.250, 67.500],
  ["M9", 167.250, 71.500],
  ["M9", 170.150, 59.500],
  ["M9", 170.150, 63.500],
  ["M9", 170.150, 67.500],
  ["M9", 170.150, 71.500],
  ["M9", 173.050, 59.500],
  ["M9", 173.050, 63.500],
  ["M9", 173.050, 67.500],
  ["M9", 173.050, 71.500],
  ["M9", 175.950, 59.500],
  ["M9", 175.950, 63.500],
  ["M9", 175.950, 67.500],
  ["M9", 175.950, 71.500],
  ["M9", 178.850, 59.500],
  ["M9", 178.850, 63.500],
  ["M9", 178.850, 67.500],
  ["M9", 178.850, 71.500],
  ["M9", 181.750, 59.500],
  ["M9", 181.750, 63.500],
  ["M9", 181.750, 67.500],
  ["M9", 181.750, 71.500],
  ["M9", 242.250, 9.500],
  ["M9", 242.250, 13.500],
  ["M9", 242.250, 17.500],
  ["M9", 242.250, 21.500],
  ["M9", 245.150, 9.500],
  ["M9", 245.150, 13.500],
  ["M9", 245.150, 17.500],
  ["M9", 245.150, 21.500],
  ["M9", 248.050, 9.500],
  ["M9", 248.050, 13.500],
  ["M9", 248.050, 17.500],
  ["M9", 248.050, 21.500],
  ["M9", 250.950, 9.500],
  ["M9", 250.950, 13.500],
  ["M9", 250.950, 17.500],
  ["M9", 250.950, 21.500],
  ["M9", 253.850, 9.500],
  ["M9", 253.850, 13.500],
  ["M9", 253.850, 17.500],
  ["M9", 253.850, 21.500],
  ["M9", 256.750, 9.500],
  ["M9", 256.750, 13.500],
  ["M9", 256.750, 17.500],
  ["M9", 256.750, 21.500],
  ["M9", 267.250, 59.500],
  ["M9", 267.250, 63.500],
  ["M9", 267.250, 67.500],
  ["M9", 267.250, 71.500],
  ["M9", 270.150, 59.500],
  ["M9", 270.150, 63.500],
  ["M9", 270.150, 67.500],
  ["M9", 270.150, 71.500],
  ["M9", 273.050, 59.500],
  ["M9", 273.050, 63.500],
  ["M9", 273.050, 67.500],
  ["M9", 273.050, 71.500],
  ["M9", 275.950, 59.500],
  ["M9", 275.950, 63.500],
  ["M9", 275.950, 67.500],
  ["M9", 275.950, 71.500],
  ["M9", 278.850, 59.500],
  ["M9", 278.850, 63.500],
  ["M9", 278.850, 67.500],
  ["M9", 278.850, 71.500],
  ["M9", 281.750, 59.500],
  ["M9", 281.750, 63.500],
  ["M9", 281.750, 67.500],
  ["M9", 281.750, 71.500],
]
