# Bump source points on M9, written by flow/scripts/ir_grid.tcl

[power]
sources.VDD = [
  ["M9", 15.908, 60.040],
  ["M9", 15.908, 64.040],
  ["M9", 15.908, 68.040],
  ["M9", 15.908, 72.040],
  ["M9", 19.908, 60.040],
  ["M9", 19.908, 64.040],
  ["M9", 19.908, 68.040],
  ["M9", 19.908, 72.040],
  ["M9", 23.908, 60.040],
  ["M9", 23.908, 64.040],
  ["M9", 23.908, 68.040],
  ["M9", 23.908, 72.040],
  ["M9", 27.908, 60.040],
  ["M9", 27.908, 64.040],
  ["M9", 27.908, 68.040],
  ["M9", 27.908, 72.040],
  ["M9", 90.908, 10.040],
  ["M9", 90.908, 14.040],
  ["M9", 90.908, 18.040],
  ["M9", 90.908, 22.040],
  ["M9", 94.908, 10.040],
  ["M9", 94.908, 14.040],
  ["M9", 94.908, 18.040],
  ["M9", 94.908, 22.040],
  ["M9", 98.908, 10.040],
  ["M9", 98.908, 14.040],
  ["M9", 98.908, 18.040],
  ["M9", 98.908, 22.040],
  ["M9", 102.908, 10.040],
  ["M9", 102.908, 14.040],
  ["M9", 102.908, 18.040],
  ["M9", 102.908, 22.040],
  ["M9", 115.908, 60.040],
  ["M9", 115.908, 64.040],
  ["M9", 115.908, 68.040],
  ["M9", 115.908, 72.040],
  ["M9", 119.908, 60.040],
  ["M9", 119.908, 64.040],
  ["M9", 119.908, 68.040],
  ["M9", 119.908, 72.040],
  ["M9", 123.908, 60.040],
  ["M9", 123.908, 64.040],
  ["M9", 123.908, 68.040],
  ["M9", 123.908, 72.040],
  ["M9", 127.908, 60.040],
  ["M9", 127.908, 64.040],
  ["M9", 127.908, 68.040],
  ["M9", 127.908, 72.040],
  ["M9", 190.908, 10.040],
  ["M9", 190.908, 14.040],
  ["M9", 190.908, 18.040],
  ["M9", 190.908, 22.040],
  ["M9", 194.908, 10.040],
  ["M9", 194.908, 14.040],
  ["M9", 194.908, 18.040],
  ["M9", 194.908, 22.040],
  ["M9", 198.908, 10.040],
  ["M9", 198.908, 14.040],
  ["M9", 198.908, 18.040],
  ["M9", 198.908, 22.040],
  ["M9", 202.908, 10.040],
  ["M9", 202.908, 14.040],
  ["M9", 202.908, 18.040],
  ["M9", 202.908, 22.040],
  ["M9", 215.908, 60.040],
  ["M9", 215.908, 64.040],
  ["M9", 215.908, 68.040],
  ["M9", 215.908, 72.040],
  ["M9", 219.908, 60.040],
  ["M9", 219.908, 64.040],
  ["M9", 219.908, 68.040],
  ["M9", 219.908, 72.040],
  ["M9", 223.908, 60.040],
  ["M9", 223.908, 64.040],
  ["M9", 223.908, 68.040],
  ["M9", 223.908, 72.040],
  ["M9", 227.908, 60.040],
  ["M9", 227.908, 64.040],
  ["M9", 227.908, 68.040],
  ["M9", 227.908, 72.040],
  ["M9", 290.908, 10.040],
  ["M9", 290.908, 14.040],
  ["M9", 290.908, 18.040],
  ["M9", 290.908, 22.040],
  ["M9", 294.908, 10.040],
  ["M9", 294.908, 14.040],
  ["M9", 294.908, 18.040],
  ["M9", 294.908, 22.040],
  ["M9", 298.908, 10.040],
  ["M9", 298.908, 14.040],
  ["M9", 298.908, 18.040],
  ["M9", 298.908, 22.040],
  ["M9", 302.908, 10.040],
  ["M9", 302.908, 14.040],
  ["M9", 302.908, 18.040],
  ["M9", 302.908, 22.040],
]
sources.VSS = [
  ["M9", 40.908, 10.040],
  ["M9", 40.908, 14.040],
  ["M9", 40.908, 18.040],
  ["M9", 40.908, 22.040],
  ["M9", 44.908, 10.040],
  ["M9", 44.908, 14.040],
  ["M9", 44.908, 18.040],
  ["M9", 44.908, 22.040],
  ["M9", 48.908, 10.040],
  ["M9", 48.908, 14.040],
  ["M9", 48.908, 18.040],
  ["M9", 48.908, 22.040],
  ["M9", 52.908, 10.040],
  ["M9", 52.908, 14.040],
  ["M9", 52.908, 18.040],
  ["M9", 52.908, 22.040],
  ["M9", 65.908, 60.040],
  ["M9", 65.908, 64.040],
  ["M9", 65.908, 68.040],
  ["M9", 65.908, 72.040],
  ["M9", 69.908, 60.040],
  ["M9", 69.908, 64.040],
  ["M9", 69.908, 68.040],
  ["M9", 69.908, 72.040],
  ["M9", 73.908, 60.040],
  ["M9", 73.908, 64.040],
  ["M9", 73.908, 68.040],
  ["M9", 73.908, 72.040],
  ["M9", 77.908, 60.040],
  ["M9", 77.908, 64.040],
  ["M9", 77.908, 68.040],
  ["M9", 77.908, 72.040],
  ["M9", 140.908, 10.040],
  ["M9", 140.908, 14.040],
  ["M9", 140.908, 18.040],
  ["M9", 140.908, 22.040],
  ["M9", 144.908, 10.040],
  ["M9", 144.908, 14.040],
  ["M9", 144.908, 18.040],
  ["M9", 144.908, 22.040],
  ["M9", 148.908, 10.040],
  ["M9", 148.908, 14.040],
  ["M9", 148.908, 18.040],
  ["M9", 148.908, 22.040],
  ["M9", 152.908, 10.040],
  ["M9", 152.908, 14.040],
  ["M9", 152.908, 18.040],
  ["M9", 152.908, 22.040],
  ["M9", 165.908, 60.040],
  ["M9", 165.908, 64.040],
  ["M9", 165.908, 68.040],
  ["M9", 165.908, 72.040],
  ["M9", 169.908, 60.040],
  ["M9", 169.908, 64.040],
  ["M9", 169.908, 68.040],
  ["M9", 169.908, 72.040],
  ["M9", 173.908, 60.040],
  ["M9", 173.908, 64.040],
  ["M9", 173.908, 68.040],
  ["M9", 173.908, 72.040],
  ["M9", 177.908, 60.040],
  ["M9", 177.908, 64.040],
  ["M9", 177.908, 68.040],
  ["M9", 177.908, 72.040],
  ["M9", 240.908, 10.040],
  ["M9", 240.908, 14.040],
  ["M9", 240.908, 18.040],
  ["M9", 240.908, 22.040],
  ["M9", 244.908, 10.040],
  ["M9", 244.908, 14.040],
  ["M9", 244.908, 18.040],
  ["M9", 244.908, 22.040],
  ["M9", 248.908, 10.040],
  ["M9", 248.908, 14.040],
  ["M9", 248.908, 18.040],
  ["M9", 248.908, 22.040],
  ["M9", 252.908, 10.040],
  ["M9", 252.908, 14.040],
  ["M9", 252.908, 18.040],
  ["M9", 252.908, 22.040],
  ["M9", 265.908, 60.040],
  ["M9", 265.908, 64.040],
  ["M9", 265.908, 68.040],
  ["M9", 265.908, 72.040],
  ["M9", 269.908, 60.040],
  ["M9", 269.908, 64.040],
  ["M9", 269.908, 68.040],
  ["M9", 269.908, 72.040],
  ["M9", 273.908, 60.040],
  ["M9", 273.908, 64.040],
  ["M9", 273.908, 68.040],
  ["M9", 273.908, 72.040],
  ["M9", 277.908, 60.040],
  ["M9", 277.908, 64.040],
  ["M9", 277.908, 68.040],
  ["M9", 277.908, 72.040],
]
