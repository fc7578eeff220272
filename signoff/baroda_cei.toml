# Baroda-CEI sign-off configuration
include = "signoff/baroda_cei.limits.toml"
design = "design.json"

# aclk is clk divided by two at chip level, edges aligned
related_clocks = [["clk", "aclk"]]

[files]
synth = "build/synth/baroda_cei.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

# Chip bumps, 40 um apart for each rail in the same columns, VSS half a pitch north of VDD
# Each bump's 16 um pad lands on the M9 straps of its net beneath it over its whole area.
[power]
mode = "func"
# Bump feed points, written by scripts/bump_sources.py from the routed DEF
sources.VDD = [
  ["M9", 15.160, 12.000],
  ["M9", 15.160, 14.000],
  ["M9", 15.160, 16.000],
  ["M9", 15.160, 18.000],
  ["M9", 15.160, 20.000],
  ["M9", 15.160, 22.000],
  ["M9", 15.160, 24.000],
  ["M9", 15.160, 26.000],
  ["M9", 15.160, 28.000],
  ["M9", 19.160, 12.000],
  ["M9", 19.160, 14.000],
  ["M9", 19.160, 16.000],
  ["M9", 19.160, 18.000],
  ["M9", 19.160, 20.000],
  ["M9", 19.160, 22.000],
  ["M9", 19.160, 24.000],
  ["M9", 19.160, 26.000],
  ["M9", 19.160, 28.000],
  ["M9", 23.160, 12.000],
  ["M9", 23.160, 14.000],
  ["M9", 23.160, 16.000],
  ["M9", 23.160, 18.000],
  ["M9", 23.160, 20.000],
  ["M9", 23.160, 22.000],
  ["M9", 23.160, 24.000],
  ["M9", 23.160, 26.000],
  ["M9", 23.160, 28.000],
  ["M9", 27.160, 12.000],
  ["M9", 27.160, 14.000],
  ["M9", 27.160, 16.000],
  ["M9", 27.160, 18.000],
  ["M9", 27.160, 20.000],
  ["M9", 27.160, 22.000],
  ["M9", 27.160, 24.000],
  ["M9", 27.160, 26.000],
  ["M9", 27.160, 28.000],
  ["M9", 55.160, 12.000],
  ["M9", 55.160, 14.000],
  ["M9", 55.160, 16.000],
  ["M9", 55.160, 18.000],
  ["M9", 55.160, 20.000],
  ["M9", 55.160, 22.000],
  ["M9", 55.160, 24.000],
  ["M9", 55.160, 26.000],
  ["M9", 55.160, 28.000],
  ["M9", 59.160, 12.000],
  ["M9", 59.160, 14.000],
  ["M9", 59.160, 16.000],
  ["M9", 59.160, 18.000],
  ["M9", 59.160, 20.000],
  ["M9", 59.160, 22.000],
  ["M9", 59.160, 24.000],
  ["M9", 59.160, 26.000],
  ["M9", 59.160, 28.000],
  ["M9", 63.160, 12.000],
  ["M9", 63.160, 14.000],
  ["M9", 63.160, 16.000],
  ["M9", 63.160, 18.000],
  ["M9", 63.160, 20.000],
  ["M9", 63.160, 22.000],
  ["M9", 63.160, 24.000],
  ["M9", 63.160, 26.000],
  ["M9", 63.160, 28.000],
  ["M9", 67.160, 12.000],
  ["M9", 67.160, 14.000],
  ["M9", 67.160, 16.000],
  ["M9", 67.160, 18.000],
  ["M9", 67.160, 20.000],
  ["M9", 67.160, 22.000],
  ["M9", 67.160, 24.000],
  ["M9", 67.160, 26.000],
  ["M9", 67.160, 28.000],
  ["M9", 95.160, 12.000],
  ["M9", 95.160, 14.000],
  ["M9", 95.160, 16.000],
  ["M9", 95.160, 18.000],
  ["M9", 95.160, 20.000],
  ["M9", 95.160, 22.000],
  ["M9", 95.160, 24.000],
  ["M9", 95.160, 26.000],
  ["M9", 95.160, 28.000],
  ["M9", 99.160, 12.000],
  ["M9", 99.160, 14.000],
  ["M9", 99.160, 16.000],
  ["M9", 99.160, 18.000],
  ["M9", 99.160, 20.000],
  ["M9", 99.160, 22.000],
  ["M9", 99.160, 24.000],
  ["M9", 99.160, 26.000],
  ["M9", 99.160, 28.000],
  ["M9", 103.160, 12.000],
  ["M9", 103.160, 14.000],
  ["M9", 103.160, 16.000],
  ["M9", 103.160, 18.000],
  ["M9", 103.160, 20.000],
  ["M9", 103.160, 22.000],
  ["M9", 103.160, 24.000],
  ["M9", 103.160, 26.000],
  ["M9", 103.160, 28.000],
  ["M9", 107.160, 12.000],
  ["M9", 107.160, 14.000],
  ["M9", 107.160, 16.000],
  ["M9", 107.160, 18.000],
  ["M9", 107.160, 20.000],
  ["M9", 107.160, 22.000],
  ["M9", 107.160, 24.000],
  ["M9", 107.160, 26.000],
  ["M9", 107.160, 28.000],
  ["M9", 135.160, 12.000],
  ["M9", 135.160, 14.000],
  ["M9", 135.160, 16.000],
  ["M9", 135.160, 18.000],
  ["M9", 135.160, 20.000],
  ["M9", 135.160, 22.000],
  ["M9", 135.160, 24.000],
  ["M9", 135.160, 26.000],
  ["M9", 135.160, 28.000],
  ["M9", 139.160, 12.000],
  ["M9", 139.160, 14.000],
  ["M9", 139.160, 16.000],
  ["M9", 139.160, 18.000],
  ["M9", 139.160, 20.000],
  ["M9", 139.160, 22.000],
  ["M9", 139.160, 24.000],
  ["M9", 139.160, 26.000],
  ["M9", 139.160, 28.000],
  ["M9", 143.160, 12.000],
  ["M9", 143.160, 14.000],
  ["M9", 143.160, 16.000],
  ["M9", 143.160, 18.000],
  ["M9", 143.160, 20.000],
  ["M9", 143.160, 22.000],
  ["M9", 143.160, 24.000],
  ["M9", 143.160, 26.000],
  ["M9", 143.160, 28.000],
  ["M9", 147.160, 12.000],
  ["M9", 147.160, 14.000],
  ["M9", 147.160, 16.000],
  ["M9", 147.160, 18.000],
  ["M9", 147.160, 20.000],
  ["M9", 147.160, 22.000],
  ["M9", 147.160, 24.000],
  ["M9", 147.160, 26.000],
  ["M9", 147.160, 28.000],
  ["M9", 175.160, 12.000],
  ["M9", 175.160, 14.000],
  ["M9", 175.160, 16.000],
  ["M9", 175.160, 18.000],
  ["M9", 175.160, 20.000],
  ["M9", 175.160, 22.000],
  ["M9", 175.160, 24.000],
  ["M9", 175.160, 26.000],
  ["M9", 175.160, 28.000],
  ["M9", 179.160, 12.000],
  ["M9", 179.160, 14.000],
  ["M9", 179.160, 16.000],
  ["M9", 179.160, 18.000],
  ["M9", 179.160, 20.000],
  ["M9", 179.160, 22.000],
  ["M9", 179.160, 24.000],
  ["M9", 179.160, 26.000],
  ["M9", 179.160, 28.000],
  ["M9", 183.160, 12.000],
  ["M9", 183.160, 14.000],
  ["M9", 183.160, 16.000],
  ["M9", 183.160, 18.000],
  ["M9", 183.160, 20.000],
  ["M9", 183.160, 22.000],
  ["M9", 183.160, 24.000],
  ["M9", 183.160, 26.000],
  ["M9", 183.160, 28.000],
  ["M9", 187.160, 12.000],
  ["M9", 187.160, 14.000],
  ["M9", 187.160, 16.000],
  ["M9", 187.160, 18.000],
  ["M9", 187.160, 20.000],
  ["M9", 187.160, 22.000],
  ["M9", 187.160, 24.000],
  ["M9", 187.160, 26.000],
  ["M9", 187.160, 28.000],
  ["M9", 215.160, 12.000],
  ["M9", 215.160, 14.000],
  ["M9", 215.160, 16.000],
  ["M9", 215.160, 18.000],
  ["M9", 215.160, 20.000],
  ["M9", 215.160, 22.000],
  ["M9", 215.160, 24.000],
  ["M9", 215.160, 26.000],
  ["M9", 215.160, 28.000],
  ["M9", 219.160, 12.000],
  ["M9", 219.160, 14.000],
  ["M9", 219.160, 16.000],
  ["M9", 219.160, 18.000],
  ["M9", 219.160, 20.000],
  ["M9", 219.160, 22.000],
  ["M9", 219.160, 24.000],
  ["M9", 219.160, 26.000],
  ["M9", 219.160, 28.000],
  ["M9", 223.160, 12.000],
  ["M9", 223.160, 14.000],
  ["M9", 223.160, 16.000],
  ["M9", 223.160, 18.000],
  ["M9", 223.160, 20.000],
  ["M9", 223.160, 22.000],
  ["M9", 223.160, 24.000],
  ["M9", 223.160, 26.000],
  ["M9", 223.160, 28.000],
  ["M9", 227.160, 12.000],
  ["M9", 227.160, 14.000],
  ["M9", 227.160, 16.000],
  ["M9", 227.160, 18.000],
  ["M9", 227.160, 20.000],
  ["M9", 227.160, 22.000],
  ["M9", 227.160, 24.000],
  ["M9", 227.160, 26.000],
  ["M9", 227.160, 28.000],
  ["M9", 255.160, 12.000],
  ["M9", 255.160, 14.000],
  ["M9", 255.160, 16.000],
  ["M9", 255.160, 18.000],
  ["M9", 255.160, 20.000],
  ["M9", 255.160, 22.000],
  ["M9", 255.160, 24.000],
  ["M9", 255.160, 26.000],
  ["M9", 255.160, 28.000],
  ["M9", 259.160, 12.000],
  ["M9", 259.160, 14.000],
  ["M9", 259.160, 16.000],
  ["M9", 259.160, 18.000],
  ["M9", 259.160, 20.000],
  ["M9", 259.160, 22.000],
  ["M9", 259.160, 24.000],
  ["M9", 259.160, 26.000],
  ["M9", 259.160, 28.000],
  ["M9", 263.160, 12.000],
  ["M9", 263.160, 14.000],
  ["M9", 263.160, 16.000],
  ["M9", 263.160, 18.000],
  ["M9", 263.160, 20.000],
  ["M9", 263.160, 22.000],
  ["M9", 263.160, 24.000],
  ["M9", 263.160, 26.000],
  ["M9", 263.160, 28.000],
  ["M9", 267.160, 12.000],
  ["M9", 267.160, 14.000],
  ["M9", 267.160, 16.000],
  ["M9", 267.160, 18.000],
  ["M9", 267.160, 20.000],
  ["M9", 267.160, 22.000],
  ["M9", 267.160, 24.000],
  ["M9", 267.160, 26.000],
  ["M9", 267.160, 28.000],
  ["M9", 15.160, 52.000],
  ["M9", 15.160, 54.000],
  ["M9", 15.160, 56.000],
  ["M9", 15.160, 58.000],
  ["M9", 15.160, 60.000],
  ["M9", 15.160, 62.000],
  ["M9", 15.160, 64.000],
  ["M9", 15.160, 66.000],
  ["M9", 15.160, 68.000],
  ["M9", 19.160, 52.000],
  ["M9", 19.160, 54.000],
  ["M9", 19.160, 56.000],
  ["M9", 19.160, 58.000],
  ["M9", 19.160, 60.000],
  ["M9", 19.160, 62.000],
  ["M9", 19.160, 64.000],
  ["M9", 19.160, 66.000],
  ["M9", 19.160, 68.000],
  ["M9", 23.160, 52.000],
  ["M9", 23.160, 54.000],
  ["M9", 23.160, 56.000],
  ["M9", 23.160, 58.000],
  ["M9", 23.160, 60.000],
  ["M9", 23.160, 62.000],
  ["M9", 23.160, 64.000],
  ["M9", 23.160, 66.000],
  ["M9", 23.160, 68.000],
  ["M9", 27.160, 52.000],
  ["M9", 27.160, 54.000],
  ["M9", 27.160, 56.000],
  ["M9", 27.160, 58.000],
  ["M9", 27.160, 60.000],
  ["M9", 27.160, 62.000],
  ["M9", 27.160, 64.000],
  ["M9", 27.160, 66.000],
  ["M9", 27.160, 68.000],
  ["M9", 55.160, 52.000],
  ["M9", 55.160, 54.000],
  ["M9", 55.160, 56.000],
  ["M9", 55.160, 58.000],
  ["M9", 55.160, 60.000],
  ["M9", 55.160, 62.000],
  ["M9", 55.160, 64.000],
  ["M9", 55.160, 66.000],
  ["M9", 55.160, 68.000],
  ["M9", 59.160, 52.000],
  ["M9", 59.160, 54.000],
  ["M9", 59.160, 56.000],
  ["M9", 59.160, 58.000],
  ["M9", 59.160, 60.000],
  ["M9", 59.160, 62.000],
  ["M9", 59.160, 64.000],
  ["M9", 59.160, 66.000],
  ["M9", 59.160, 68.000],
  ["M9", 63.160, 52.000],
  ["M9", 63.160, 54.000],
  ["M9", 63.160, 56.000],
  ["M9", 63.160, 58.000],
  ["M9", 63.160, 60.000],
  ["M9", 63.160, 62.000],
  ["M9", 63.160, 64.000],
  ["M9", 63.160, 66.000],
  ["M9", 63.160, 68.000],
  ["M9", 67.160, 52.000],
  ["M9", 67.160, 54.000],
  ["M9", 67.160, 56.000],
  ["M9", 67.160, 58.000],
  ["M9", 67.160, 60.000],
  ["M9", 67.160, 62.000],
  ["M9", 67.160, 64.000],
  ["M9", 67.160, 66.000],
  ["M9", 67.160, 68.000],
  ["M9", 95.160, 52.000],
  ["M9", 95.160, 54.000],
  ["M9", 95.160, 56.000],
  ["M9", 95.160, 58.000],
  ["M9", 95.160, 60.000],
  ["M9", 95.160, 62.000],
  ["M9", 95.160, 64.000],
  ["M9", 95.160, 66.000],
  ["M9", 95.160, 68.000],
  ["M9", 99.160, 52.000],
  ["M9", 99.160, 54.000],
  ["M9", 99.160, 56.000],
  ["M9", 99.160, 58.000],
  ["M9", 99.160, 60.000],
  ["M9", 99.160, 62.000],
  ["M9", 99.160, 64.000],
  ["M9", 99.160, 66.000],
  ["M9", 99.160, 68.000],
  ["M9", 103.160, 52.000],
  ["M9", 103.160, 54.000],
  ["M9", 103.160, 56.000],
  ["M9", 103.160, 58.000],
  ["M9", 103.160, 60.000],
  ["M9", 103.160, 62.000],
  ["M9", 103.160, 64.000],
  ["M9", 103.160, 66.000],
  ["M9", 103.160, 68.000],
  ["M9", 107.160, 52.000],
  ["M9", 107.160, 54.000],
  ["M9", 107.160, 56.000],
  ["M9", 107.160, 58.000],
  ["M9", 107.160, 60.000],
  ["M9", 107.160, 62.000],
  ["M9", 107.160, 64.000],
  ["M9", 107.160, 66.000],
  ["M9", 107.160, 68.000],
  ["M9", 135.160, 52.000],
  ["M9", 135.160, 54.000],
  ["M9", 135.160, 56.000],
  ["M9", 135.160, 58.000],
  ["M9", 135.160, 60.000],
  ["M9", 135.160, 62.000],
  ["M9", 135.160, 64.000],
  ["M9", 135.160, 66.000],
  ["M9", 135.160, 68.000],
  ["M9", 139.160, 52.000],
  ["M9", 139.160, 54.000],
  ["M9", 139.160, 56.000],
  ["M9", 139.160, 58.000],
  ["M9", 139.160, 60.000],
  ["M9", 139.160, 62.000],
  ["M9", 139.160, 64.000],
  ["M9", 139.160, 66.000],
  ["M9", 139.160, 68.000],
  ["M9", 143.160, 52.000],
  ["M9", 143.160, 54.000],
  ["M9", 143.160, 56.000],
  ["M9", 143.160, 58.000],
  ["M9", 143.160, 60.000],
  ["M9", 143.160, 62.000],
  ["M9", 143.160, 64.000],
  ["M9", 143.160, 66.000],
  ["M9", 143.160, 68.000],
  ["M9", 147.160, 52.000],
  ["M9", 147.160, 54.000],
  ["M9", 147.160, 56.000],
  ["M9", 147.160, 58.000],
  ["M9", 147.160, 60.000],
  ["M9", 147.160, 62.000],
  ["M9", 147.160, 64.000],
  ["M9", 147.160, 66.000],
  ["M9", 147.160, 68.000],
  ["M9", 175.160, 52.000],
  ["M9", 175.160, 54.000],
  ["M9", 175.160, 56.000],
  ["M9", 175.160, 58.000],
  ["M9", 175.160, 60.000],
  ["M9", 175.160, 62.000],
  ["M9", 175.160, 64.000],
  ["M9", 175.160, 66.000],
  ["M9", 175.160, 68.000],
  ["M9", 179.160, 52.000],
  ["M9", 179.160, 54.000],
  ["M9", 179.160, 56.000],
  ["M9", 179.160, 58.000],
  ["M9", 179.160, 60.000],
  ["M9", 179.160, 62.000],
  ["M9", 179.160, 64.000],
  ["M9", 179.160, 66.000],
  ["M9", 179.160, 68.000],
  ["M9", 183.160, 52.000],
  ["M9", 183.160, 54.000],
  ["M9", 183.160, 56.000],
  ["M9", 183.160, 58.000],
  ["M9", 183.160, 60.000],
  ["M9", 183.160, 62.000],
  ["M9", 183.160, 64.000],
  ["M9", 183.160, 66.000],
  ["M9", 183.160, 68.000],
  ["M9", 187.160, 52.000],
  ["M9", 187.160, 54.000],
  ["M9", 187.160, 56.000],
  ["M9", 187.160, 58.000],
  ["M9", 187.160, 60.000],
  ["M9", 187.160, 62.000],
  ["M9", 187.160, 64.000],
  ["M9", 187.160, 66.000],
  ["M9", 187.160, 68.000],
  ["M9", 215.160, 52.000],
  ["M9", 215.160, 54.000],
  ["M9", 215.160, 56.000],
  ["M9", 215.160, 58.000],
  ["M9", 215.160, 60.000],
  ["M9", 215.160, 62.000],
  ["M9", 215.160, 64.000],
  ["M9", 215.160, 66.000],
  ["M9", 215.160, 68.000],
  ["M9", 219.160, 52.000],
  ["M9", 219.160, 54.000],
  ["M9", 219.160, 56.000],
  ["M9", 219.160, 58.000],
  ["M9", 219.160, 60.000],
  ["M9", 219.160, 62.000],
  ["M9", 219.160, 64.000],
  ["M9", 219.160, 66.000],
  ["M9", 219.160, 68.000],
  ["M9", 223.160, 52.000],
  ["M9", 223.160, 54.000],
  ["M9", 223.160, 56.000],
  ["M9", 223.160, 58.000],
  ["M9", 223.160, 60.000],
  ["M9", 223.160, 62.000],
  ["M9", 223.160, 64.000],
  ["M9", 223.160, 66.000],
  ["M9", 223.160, 68.000],
  ["M9", 227.160, 52.000],
  ["M9", 227.160, 54.000],
  ["M9", 227.160, 56.000],
  ["M9", 227.160, 58.000],
  ["M9", 227.160, 60.000],
  ["M9", 227.160, 62.000],
  ["M9", 227.160, 64.000],
  ["M9", 227.160, 66.000],
  ["M9", 227.160, 68.000],
  ["M9", 255.160, 52.000],
  ["M9", 255.160, 54.000],
  ["M9", 255.160, 56.000],
  ["M9", 255.160, 58.000],
  ["M9", 255.160, 60.000],
  ["M9", 255.160, 62.000],
  ["M9", 255.160, 64.000],
  ["M9", 255.160, 66.000],
  ["M9", 255.160, 68.000],
  ["M9", 259.160, 52.000],
  ["M9", 259.160, 54.000],
  ["M9", 259.160, 56.000],
  ["M9", 259.160, 58.000],
  ["M9", 259.160, 60.000],
  ["M9", 259.160, 62.000],
  ["M9", 259.160, 64.000],
  ["M9", 259.160, 66.000],
  ["M9", 259.160, 68.000],
  ["M9", 263.160, 52.000],
  ["M9", 263.160, 54.000],
  ["M9", 263.160, 56.000],
  ["M9", 263.160, 58.000],
  ["M9", 263.160, 60.000],
  ["M9", 263.160, 62.000],
  ["M9", 263.160, 64.000],
  ["M9", 263.160, 66.000],
  ["M9", 263.160, 68.000],
  ["M9", 267.160, 52.000],
  ["M9", 267.160, 54.000],
  ["M9", 267.160, 56.000],
  ["M9", 267.160, 58.000],
  ["M9", 267.160, 60.000],
  ["M9", 267.160, 62.000],
  ["M9", 267.160, 64.000],
  ["M9", 267.160, 66.000],
  ["M9", 267.160, 68.000],
  ["M9", 15.160, 92.000],
  ["M9", 15.160, 94.000],
  ["M9", 15.160, 96.000],
  ["M9", 15.160, 98.000],
  ["M9", 15.160, 100.000],
  ["M9", 15.160, 102.000],
  ["M9", 15.160, 104.000],
  ["M9", 15.160, 106.000],
  ["M9", 15.160, 108.000],
  ["M9", 19.160, 92.000],
  ["M9", 19.160, 94.000],
  ["M9", 19.160, 96.000],
  ["M9", 19.160, 98.000],
  ["M9", 19.160, 100.000],
  ["M9", 19.160, 102.000],
  ["M9", 19.160, 104.000],
  ["M9", 19.160, 106.000],
  ["M9", 19.160, 108.000],
  ["M9", 23.160, 92.000],
  ["M9", 23.160, 94.000],
  ["M9", 23.160, 96.000],
  ["M9", 23.160, 98.000],
  ["M9", 23.160, 100.000],
  ["M9", 23.160, 102.000],
  ["M9", 23.160, 104.000],
  ["M9", 23.160, 106.000],
  ["M9", 23.160, 108.000],
  ["M9", 27.160, 92.000],
  ["M9", 27.160, 94.000],
  ["M9", 27.160, 96.000],
  ["M9", 27.160, 98.000],
  ["M9", 27.160, 100.000],
  ["M9", 27.160, 102.000],
  ["M9", 27.160, 104.000],
  ["M9", 27.160, 106.000],
  ["M9", 27.160, 108.000],
  ["M9", 55.160, 92.000],
  ["M9", 55.160, 94.000],
  ["M9", 55.160, 96.000],
  ["M9", 55.160, 98.000],
  ["M9", 55.160, 100.000],
  ["M9", 55.160, 102.000],
  ["M9", 55.160, 104.000],
  ["M9", 55.160, 106.000],
  ["M9", 55.160, 108.000],
  ["M9", 59.160, 92.000],
  ["M9", 59.160, 94.000],
  ["M9", 59.160, 96.000],
  ["M9", 59.160, 98.000],
  ["M9", 59.160, 100.000],
  ["M9", 59.160, 102.000],
  ["M9", 59.160, 104.000],
  ["M9", 59.160, 106.000],
  ["M9", 59.160, 108.000],
  ["M9", 63.160, 92.000],
  ["M9", 63.160, 94.000],
  ["M9", 63.160, 96.000],
  ["M9", 63.160, 98.000],
  ["M9", 63.160, 100.000],
  ["M9", 63.160, 102.000],
  ["M9", 63.160, 104.000],
  ["M9", 63.160, 106.000],
  ["M9", 63.160, 108.000],
  ["M9", 67.160, 92.000],
  ["M9", 67.160, 94.000],
  ["M9", 67.160, 96.000],
  ["M9", 67.160, 98.000],
  ["M9", 67.160, 100.000],
  ["M9", 67.160, 102.000],
  ["M9", 67.160, 104.000],
  ["M9", 67.160, 106.000],
  ["M9", 67.160, 108.000],
  ["M9", 95.160, 92.000],
  ["M9", 95.160, 94.000],
  ["M9", 95.160, 96.000],
  ["M9", 95.160, 98.000],
  ["M9", 95.160, 100.000],
  ["M9", 95.160, 102.000],
  ["M9", 95.160, 104.000],
  ["M9", 95.160, 106.000],
  ["M9", 95.160, 108.000],
  ["M9", 99.160, 92.000],
  ["M9", 99.160, 94.000],
  ["M9", 99.160, 96.000],
  ["M9", 99.160, 98.000],
  ["M9", 99.160, 100.000],
  ["M9", 99.160, 102.000],
  ["M9", 99.160, 104.000],
  ["M9", 99.160, 106.000],
  ["M9", 99.160, 108.000],
  ["M9", 103.160, 92.000],
  ["M9", 103.160, 94.000],
  ["M9", 103.160, 96.000],
  ["M9", 103.160, 98.000],
  ["M9", 103.160, 100.000],
  ["M9", 103.160, 102.000],
  ["M9", 103.160, 104.000],
  ["M9", 103.160, 106.000],
  ["M9", 103.160, 108.000],
  ["M9", 107.160, 92.000],
  ["M9", 107.160, 94.000],
  ["M9", 107.160, 96.000],
  ["M9", 107.160, 98.000],
  ["M9", 107.160, 100.000],
  ["M9", 107.160, 102.000],
  ["M9", 107.160, 104.000],
  ["M9", 107.160, 106.000],
  ["M9", 107.160, 108.000],
  ["M9", 135.160, 92.000],
  ["M9", 135.160, 94.000],
  ["M9", 135.160, 96.000],
  ["M9", 135.160, 98.000],
  ["M9", 135.160, 100.000],
  ["M9", 135.160, 102.000],
  ["M9", 135.160, 104.000],
  ["M9", 135.160, 106.000],
  ["M9", 135.160, 108.000],
  ["M9", 139.160, 92.000],
  ["M9", 139.160, 94.000],
  ["M9", 139.160, 96.000],
  ["M9", 139.160, 98.000],
  ["M9", 139.160, 100.000],
  ["M9", 139.160, 102.000],
  ["M9", 139.160, 104.000],
  ["M9", 139.160, 106.000],
  ["M9", 139.160, 108.000],
  ["M9", 143.160, 92.000],
  ["M9", 143.160, 94.000],
  ["M9", 143.160, 96.000],
  ["M9", 143.160, 98.000],
  ["M9", 143.160, 100.000],
  ["M9", 143.160, 102.000],
  ["M9", 143.160, 104.000],
  ["M9", 143.160, 106.000],
  ["M9", 143.160, 108.000],
  ["M9", 147.160, 92.000],
  ["M9", 147.160, 94.000],
  ["M9", 147.160, 96.000],
  ["M9", 147.160, 98.000],
  ["M9", 147.160, 100.000],
  ["M9", 147.160, 102.000],
  ["M9", 147.160, 104.000],
  ["M9", 147.160, 106.000],
  ["M9", 147.160, 108.000],
  ["M9", 175.160, 92.000],
  ["M9", 175.160, 94.000],
  ["M9", 175.160, 96.000],
  ["M9", 175.160, 98.000],
  ["M9", 175.160, 100.000],
  ["M9", 175.160, 102.000],
  ["M9", 175.160, 104.000],
  ["M9", 175.160, 106.000],
  ["M9", 175.160, 108.000],
  ["M9", 179.160, 92.000],
  ["M9", 179.160, 94.000],
  ["M9", 179.160, 96.000],
  ["M9", 179.160, 98.000],
  ["M9", 179.160, 100.000],
  ["M9", 179.160, 102.000],
  ["M9", 179.160, 104.000],
  ["M9", 179.160, 106.000],
  ["M9", 179.160, 108.000],
  ["M9", 183.160, 92.000],
  ["M9", 183.160, 94.000],
  ["M9", 183.160, 96.000],
  ["M9", 183.160, 98.000],
  ["M9", 183.160, 100.000],
  ["M9", 183.160, 102.000],
  ["M9", 183.160, 104.000],
  ["M9", 183.160, 106.000],
  ["M9", 183.160, 108.000],
  ["M9", 187.160, 92.000],
  ["M9", 187.160, 94.000],
  ["M9", 187.160, 96.000],
  ["M9", 187.160, 98.000],
  ["M9", 187.160, 100.000],
  ["M9", 187.160, 102.000],
  ["M9", 187.160, 104.000],
  ["M9", 187.160, 106.000],
  ["M9", 187.160, 108.000],
  ["M9", 215.160, 92.000],
  ["M9", 215.160, 94.000],
  ["M9", 215.160, 96.000],
  ["M9", 215.160, 98.000],
  ["M9", 215.160, 100.000],
  ["M9", 215.160, 102.000],
  ["M9", 215.160, 104.000],
  ["M9", 215.160, 106.000],
  ["M9", 215.160, 108.000],
  ["M9", 219.160, 92.000],
  ["M9", 219.160, 94.000],
  ["M9", 219.160, 96.000],
  ["M9", 219.160, 98.000],
  ["M9", 219.160, 100.000],
  ["M9", 219.160, 102.000],
  ["M9", 219.160, 104.000],
  ["M9", 219.160, 106.000],
  ["M9", 219.160, 108.000],
  ["M9", 223.160, 92.000],
  ["M9", 223.160, 94.000],
  ["M9", 223.160, 96.000],
  ["M9", 223.160, 98.000],
  ["M9", 223.160, 100.000],
  ["M9", 223.160, 102.000],
  ["M9", 223.160, 104.000],
  ["M9", 223.160, 106.000],
  ["M9", 223.160, 108.000],
  ["M9", 227.160, 92.000],
  ["M9", 227.160, 94.000],
  ["M9", 227.160, 96.000],
  ["M9", 227.160, 98.000],
  ["M9", 227.160, 100.000],
  ["M9", 227.160, 102.000],
  ["M9", 227.160, 104.000],
  ["M9", 227.160, 106.000],
  ["M9", 227.160, 108.000],
  ["M9", 255.160, 92.000],
  ["M9", 255.160, 94.000],
  ["M9", 255.160, 96.000],
  ["M9", 255.160, 98.000],
  ["M9", 255.160, 100.000],
  ["M9", 255.160, 102.000],
  ["M9", 255.160, 104.000],
  ["M9", 255.160, 106.000],
  ["M9", 255.160, 108.000],
  ["M9", 259.160, 92.000],
  ["M9", 259.160, 94.000],
  ["M9", 259.160, 96.000],
  ["M9", 259.160, 98.000],
  ["M9", 259.160, 100.000],
  ["M9", 259.160, 102.000],
  ["M9", 259.160, 104.000],
  ["M9", 259.160, 106.000],
  ["M9", 259.160, 108.000],
  ["M9", 263.160, 92.000],
  ["M9", 263.160, 94.000],
  ["M9", 263.160, 96.000],
  ["M9", 263.160, 98.000],
  ["M9", 263.160, 100.000],
  ["M9", 263.160, 102.000],
  ["M9", 263.160, 104.000],
  ["M9", 263.160, 106.000],
  ["M9", 263.160, 108.000],
  ["M9", 267.160, 92.000],
  ["M9", 267.160, 94.000],
  ["M9", 267.160, 96.000],
  ["M9", 267.160, 98.000],
  ["M9", 267.160, 100.000],
  ["M9", 267.160, 102.000],
  ["M9", 267.160, 104.000],
  ["M9", 267.160, 106.000],
  ["M9", 267.160, 108.000],
]
sources.VSS = [
  ["M9", 13.160, 32.000],
  ["M9", 13.160, 34.000],
  ["M9", 13.160, 36.000],
  ["M9", 13.160, 38.000],
  ["M9", 13.160, 40.000],
  ["M9", 13.160, 42.000],
  ["M9", 13.160, 44.000],
  ["M9", 13.160, 46.000],
  ["M9", 13.160, 48.000],
  ["M9", 17.160, 32.000],
  ["M9", 17.160, 34.000],
  ["M9", 17.160, 36.000],
  ["M9", 17.160, 38.000],
  ["M9", 17.160, 40.000],
  ["M9", 17.160, 42.000],
  ["M9", 17.160, 44.000],
  ["M9", 17.160, 46.000],
  ["M9", 17.160, 48.000],
  ["M9", 21.160, 32.000],
  ["M9", 21.160, 34.000],
  ["M9", 21.160, 36.000],
  ["M9", 21.160, 38.000],
  ["M9", 21.160, 40.000],
  ["M9", 21.160, 42.000],
  ["M9", 21.160, 44.000],
  ["M9", 21.160, 46.000],
  ["M9", 21.160, 48.000],
  ["M9", 25.160, 32.000],
  ["M9", 25.160, 34.000],
  ["M9", 25.160, 36.000],
  ["M9", 25.160, 38.000],
  ["M9", 25.160, 40.000],
  ["M9", 25.160, 42.000],
  ["M9", 25.160, 44.000],
  ["M9", 25.160, 46.000],
  ["M9", 25.160, 48.000],
  ["M9", 53.160, 32.000],
  ["M9", 53.160, 34.000],
  ["M9", 53.160, 36.000],
  ["M9", 53.160, 38.000],
  ["M9", 53.160, 40.000],
  ["M9", 53.160, 42.000],
  ["M9", 53.160, 44.000],
  ["M9", 53.160, 46.000],
  ["M9", 53.160, 48.000],
  ["M9", 57.160, 32.000],
  ["M9", 57.160, 34.000],
  ["M9", 57.160, 36.000],
  ["M9", 57.160, 38.000],
  ["M9", 57.160, 40.000],
  ["M9", 57.160, 42.000],
  ["M9", 57.160, 44.000],
  ["M9", 57.160, 46.000],
  ["M9", 57.160, 48.000],
  ["M9", 61.160, 32.000],
  ["M9", 61.160, 34.000],
  ["M9", 61.160, 36.000],
  ["M9", 61.160, 38.000],
  ["M9", 61.160, 40.000],
  ["M9", 61.160, 42.000],
  ["M9", 61.160, 44.000],
  ["M9", 61.160, 46.000],
  ["M9", 61.160, 48.000],
  ["M9", 65.160, 32.000],
  ["M9", 65.160, 34.000],
  ["M9", 65.160, 36.000],
  ["M9", 65.160, 38.000],
  ["M9", 65.160, 40.000],
  ["M9", 65.160, 42.000],
  ["M9", 65.160, 44.000],
  ["M9", 65.160, 46.000],
  ["M9", 65.160, 48.000],
  ["M9", 93.160, 32.000],
  ["M9", 93.160, 34.000],
  ["M9", 93.160, 36.000],
  ["M9", 93.160, 38.000],
  ["M9", 93.160, 40.000],
  ["M9", 93.160, 42.000],
  ["M9", 93.160, 44.000],
  ["M9", 93.160, 46.000],
  ["M9", 93.160, 48.000],
  ["M9", 97.160, 32.000],
  ["M9", 97.160, 34.000],
  ["M9", 97.160, 36.000],
  ["M9", 97.160, 38.000],
  ["M9", 97.160, 40.000],
  ["M9", 97.160, 42.000],
  ["M9", 97.160, 44.000],
  ["M9", 97.160, 46.000],
  ["M9", 97.160, 48.000],
  ["M9", 101.160, 32.000],
  ["M9", 101.160, 34.000],
  ["M9", 101.160, 36.000],
  ["M9", 101.160, 38.000],
  ["M9", 101.160, 40.000],
  ["M9", 101.160, 42.000],
  ["M9", 101.160, 44.000],
  ["M9", 101.160, 46.000],
  ["M9", 101.160, 48.000],
  ["M9", 105.160, 32.000],
  ["M9", 105.160, 34.000],
  ["M9", 105.160, 36.000],
  ["M9", 105.160, 38.000],
  ["M9", 105.160, 40.000],
  ["M9", 105.160, 42.000],
  ["M9", 105.160, 44.000],
  ["M9", 105.160, 46.000],
  ["M9", 105.160, 48.000],
  ["M9", 133.160, 32.000],
  ["M9", 133.160, 34.000],
  ["M9", 133.160, 36.000],
  ["M9", 133.160, 38.000],
  ["M9", 133.160, 40.000],
  ["M9", 133.160, 42.000],
  ["M9", 133.160, 44.000],
  ["M9", 133.160, 46.000],
  ["M9", 133.160, 48.000],
  ["M9", 137.160, 32.000],
  ["M9", 137.160, 34.000],
  ["M9", 137.160, 36.000],
  ["M9", 137.160, 38.000],
  ["M9", 137.160, 40.000],
  ["M9", 137.160, 42.000],
  ["M9", 137.160, 44.000],
  ["M9", 137.160, 46.000],
  ["M9", 137.160, 48.000],
  ["M9", 141.160, 32.000],
  ["M9", 141.160, 34.000],
  ["M9", 141.160, 36.000],
  ["M9", 141.160, 38.000],
  ["M9", 141.160, 40.000],
  ["M9", 141.160, 42.000],
  ["M9", 141.160, 44.000],
  ["M9", 141.160, 46.000],
  ["M9", 141.160, 48.000],
  ["M9", 145.160, 32.000],
  ["M9", 145.160, 34.000],
  ["M9", 145.160, 36.000],
  ["M9", 145.160, 38.000],
  ["M9", 145.160, 40.000],
  ["M9", 145.160, 42.000],
  ["M9", 145.160, 44.000],
  ["M9", 145.160, 46.000],
  ["M9", 145.160, 48.000],
  ["M9", 173.160, 32.000],
  ["M9", 173.160, 34.000],
  ["M9", 173.160, 36.000],
  ["M9", 173.160, 38.000],
  ["M9", 173.160, 40.000],
  ["M9", 173.160, 42.000],
  ["M9", 173.160, 44.000],
  ["M9", 173.160, 46.000],
  ["M9", 173.160, 48.000],
  ["M9", 177.160, 32.000],
  ["M9", 177.160, 34.000],
  ["M9", 177.160, 36.000],
  ["M9", 177.160, 38.000],
  ["M9", 177.160, 40.000],
  ["M9", 177.160, 42.000],
  ["M9", 177.160, 44.000],
  ["M9", 177.160, 46.000],
  ["M9", 177.160, 48.000],
  ["M9", 181.160, 32.000],
  ["M9", 181.160, 34.000],
  ["M9", 181.160, 36.000],
  ["M9", 181.160, 38.000],
  ["M9", 181.160, 40.000],
  ["M9", 181.160, 42.000],
  ["M9", 181.160, 44.000],
  ["M9", 181.160, 46.000],
  ["M9", 181.160, 48.000],
  ["M9", 185.160, 32.000],
  ["M9", 185.160, 34.000],
  ["M9", 185.160, 36.000],
  ["M9", 185.160, 38.000],
  ["M9", 185.160, 40.000],
  ["M9", 185.160, 42.000],
  ["M9", 185.160, 44.000],
  ["M9", 185.160, 46.000],
  ["M9", 185.160, 48.000],
  ["M9", 213.160, 32.000],
  ["M9", 213.160, 34.000],
  ["M9", 213.160, 36.000],
  ["M9", 213.160, 38.000],
  ["M9", 213.160, 40.000],
  ["M9", 213.160, 42.000],
  ["M9", 213.160, 44.000],
  ["M9", 213.160, 46.000],
  ["M9", 213.160, 48.000],
  ["M9", 217.160, 32.000],
  ["M9", 217.160, 34.000],
  ["M9", 217.160, 36.000],
  ["M9", 217.160, 38.000],
  ["M9", 217.160, 40.000],
  ["M9", 217.160, 42.000],
  ["M9", 217.160, 44.000],
  ["M9", 217.160, 46.000],
  ["M9", 217.160, 48.000],
  ["M9", 221.160, 32.000],
  ["M9", 221.160, 34.000],
  ["M9", 221.160, 36.000],
  ["M9", 221.160, 38.000],
  ["M9", 221.160, 40.000],
  ["M9", 221.160, 42.000],
  ["M9", 221.160, 44.000],
  ["M9", 221.160, 46.000],
  ["M9", 221.160, 48.000],
  ["M9", 225.160, 32.000],
  ["M9", 225.160, 34.000],
  ["M9", 225.160, 36.000],
  ["M9", 225.160, 38.000],
  ["M9", 225.160, 40.000],
  ["M9", 225.160, 42.000],
  ["M9", 225.160, 44.000],
  ["M9", 225.160, 46.000],
  ["M9", 225.160, 48.000],
  ["M9", 253.160, 32.000],
  ["M9", 253.160, 34.000],
  ["M9", 253.160, 36.000],
  ["M9", 253.160, 38.000],
  ["M9", 253.160, 40.000],
  ["M9", 253.160, 42.000],
  ["M9", 253.160, 44.000],
  ["M9", 253.160, 46.000],
  ["M9", 253.160, 48.000],
  ["M9", 257.160, 32.000],
  ["M9", 257.160, 34.000],
  ["M9", 257.160, 36.000],
  ["M9", 257.160, 38.000],
  ["M9", 257.160, 40.000],
  ["M9", 257.160, 42.000],
  ["M9", 257.160, 44.000],
  ["M9", 257.160, 46.000],
  ["M9", 257.160, 48.000],
  ["M9", 261.160, 32.000],
  ["M9", 261.160, 34.000],
  ["M9", 261.160, 36.000],
  ["M9", 261.160, 38.000],
  ["M9", 261.160, 40.000],
  ["M9", 261.160, 42.000],
  ["M9", 261.160, 44.000],
  ["M9", 261.160, 46.000],
  ["M9", 261.160, 48.000],
  ["M9", 265.160, 32.000],
  ["M9", 265.160, 34.000],
  ["M9", 265.160, 36.000],
  ["M9", 265.160, 38.000],
  ["M9", 265.160, 40.000],
  ["M9", 265.160, 42.000],
  ["M9", 265.160, 44.000],
  ["M9", 265.160, 46.000],
  ["M9", 265.160, 48.000],
  ["M9", 13.160, 72.000],
  ["M9", 13.160, 74.000],
  ["M9", 13.160, 76.000],
  ["M9", 13.160, 78.000],
  ["M9", 13.160, 80.000],
  ["M9", 13.160, 82.000],
  ["M9", 13.160, 84.000],
  ["M9", 13.160, 86.000],
  ["M9", 13.160, 88.000],
  ["M9", 17.160, 72.000],
  ["M9", 17.160, 74.000],
  ["M9", 17.160, 76.000],
  ["M9", 17.160, 78.000],
  ["M9", 17.160, 80.000],
  ["M9", 17.160, 82.000],
  ["M9", 17.160, 84.000],
  ["M9", 17.160, 86.000],
  ["M9", 17.160, 88.000],
  ["M9", 21.160, 72.000],
  ["M9", 21.160, 74.000],
  ["M9", 21.160, 76.000],
  ["M9", 21.160, 78.000],
  ["M9", 21.160, 80.000],
  ["M9", 21.160, 82.000],
  ["M9", 21.160, 84.000],
  ["M9", 21.160, 86.000],
  ["M9", 21.160, 88.000],
  ["M9", 25.160, 72.000],
  ["M9", 25.160, 74.000],
  ["M9", 25.160, 76.000],
  ["M9", 25.160, 78.000],
  ["M9", 25.160, 80.000],
  ["M9", 25.160, 82.000],
  ["M9", 25.160, 84.000],
  ["M9", 25.160, 86.000],
  ["M9", 25.160, 88.000],
  ["M9", 53.160, 72.000],
  ["M9", 53.160, 74.000],
  ["M9", 53.160, 76.000],
  ["M9", 53.160, 78.000],
  ["M9", 53.160, 80.000],
  ["M9", 53.160, 82.000],
  ["M9", 53.160, 84.000],
  ["M9", 53.160, 86.000],
  ["M9", 53.160, 88.000],
  ["M9", 57.160, 72.000],
  ["M9", 57.160, 74.000],
  ["M9", 57.160, 76.000],
  ["M9", 57.160, 78.000],
  ["M9", 57.160, 80.000],
  ["M9", 57.160, 82.000],
  ["M9", 57.160, 84.000],
  ["M9", 57.160, 86.000],
  ["M9", 57.160, 88.000],
  ["M9", 61.160, 72.000],
  ["M9", 61.160, 74.000],
  ["M9", 61.160, 76.000],
  ["M9", 61.160, 78.000],
  ["M9", 61.160, 80.000],
  ["M9", 61.160, 82.000],
  ["M9", 61.160, 84.000],
  ["M9", 61.160, 86.000],
  ["M9", 61.160, 88.000],
  ["M9", 65.160, 72.000],
  ["M9", 65.160, 74.000],
  ["M9", 65.160, 76.000],
  ["M9", 65.160, 78.000],
  ["M9", 65.160, 80.000],
  ["M9", 65.160, 82.000],
  ["M9", 65.160, 84.000],
  ["M9", 65.160, 86.000],
  ["M9", 65.160, 88.000],
  ["M9", 93.160, 72.000],
  ["M9", 93.160, 74.000],
  ["M9", 93.160, 76.000],
  ["M9", 93.160, 78.000],
  ["M9", 93.160, 80.000],
  ["M9", 93.160, 82.000],
  ["M9", 93.160, 84.000],
  ["M9", 93.160, 86.000],
  ["M9", 93.160, 88.000],
  ["M9", 97.160, 72.000],
  ["M9", 97.160, 74.000],
  ["M9", 97.160, 76.000],
  ["M9", 97.160, 78.000],
  ["M9", 97.160, 80.000],
  ["M9", 97.160, 82.000],
  ["M9", 97.160, 84.000],
  ["M9", 97.160, 86.000],
  ["M9", 97.160, 88.000],
  ["M9", 101.160, 72.000],
  ["M9", 101.160, 74.000],
  ["M9", 101.160, 76.000],
  ["M9", 101.160, 78.000],
  ["M9", 101.160, 80.000],
  ["M9", 101.160, 82.000],
  ["M9", 101.160, 84.000],
  ["M9", 101.160, 86.000],
  ["M9", 101.160, 88.000],
  ["M9", 105.160, 72.000],
  ["M9", 105.160, 74.000],
  ["M9", 105.160, 76.000],
  ["M9", 105.160, 78.000],
  ["M9", 105.160, 80.000],
  ["M9", 105.160, 82.000],
  ["M9", 105.160, 84.000],
  ["M9", 105.160, 86.000],
  ["M9", 105.160, 88.000],
  ["M9", 133.160, 72.000],
  ["M9", 133.160, 74.000],
  ["M9", 133.160, 76.000],
  ["M9", 133.160, 78.000],
  ["M9", 133.160, 80.000],
  ["M9", 133.160, 82.000],
  ["M9", 133.160, 84.000],
  ["M9", 133.160, 86.000],
  ["M9", 133.160, 88.000],
  ["M9", 137.160, 72.000],
  ["M9", 137.160, 74.000],
  ["M9", 137.160, 76.000],
  ["M9", 137.160, 78.000],
  ["M9", 137.160, 80.000],
  ["M9", 137.160, 82.000],
  ["M9", 137.160, 84.000],
  ["M9", 137.160, 86.000],
  ["M9", 137.160, 88.000],
  ["M9", 141.160, 72.000],
  ["M9", 141.160, 74.000],
  ["M9", 141.160, 76.000],
  ["M9", 141.160, 78.000],
  ["M9", 141.160, 80.000],
  ["M9", 141.160, 82.000],
  ["M9", 141.160, 84.000],
  ["M9", 141.160, 86.000],
  ["M9", 141.160, 88.000],
  ["M9", 145.160, 72.000],
  ["M9", 145.160, 74.000],
  ["M9", 145.160, 76.000],
  ["M9", 145.160, 78.000],
  ["M9", 145.160, 80.000],
  ["M9", 145.160, 82.000],
  ["M9", 145.160, 84.000],
  ["M9", 145.160, 86.000],
  ["M9", 145.160, 88.000],
  ["M9", 173.160, 72.000],
  ["M9", 173.160, 74.000],
  ["M9", 173.160, 76.000],
  ["M9", 173.160, 78.000],
  ["M9", 173.160, 80.000],
  ["M9", 173.160, 82.000],
  ["M9", 173.160, 84.000],
  ["M9", 173.160, 86.000],
  ["M9", 173.160, 88.000],
  ["M9", 177.160, 72.000],
  ["M9", 177.160, 74.000],
  ["M9", 177.160, 76.000],
  ["M9", 177.160, 78.000],
  ["M9", 177.160, 80.000],
  ["M9", 177.160, 82.000],
  ["M9", 177.160, 84.000],
  ["M9", 177.160, 86.000],
  ["M9", 177.160, 88.000],
  ["M9", 181.160, 72.000],
  ["M9", 181.160, 74.000],
  ["M9", 181.160, 76.000],
  ["M9", 181.160, 78.000],
  ["M9", 181.160, 80.000],
  ["M9", 181.160, 82.000],
  ["M9", 181.160, 84.000],
  ["M9", 181.160, 86.000],
  ["M9", 181.160, 88.000],
  ["M9", 185.160, 72.000],
  ["M9", 185.160, 74.000],
  ["M9", 185.160, 76.000],
  ["M9", 185.160, 78.000],
  ["M9", 185.160, 80.000],
  ["M9", 185.160, 82.000],
  ["M9", 185.160, 84.000],
  ["M9", 185.160, 86.000],
  ["M9", 185.160, 88.000],
  ["M9", 213.160, 72.000],
  ["M9", 213.160, 74.000],
  ["M9", 213.160, 76.000],
  ["M9", 213.160, 78.000],
  ["M9", 213.160, 80.000],
  ["M9", 213.160, 82.000],
  ["M9", 213.160, 84.000],
  ["M9", 213.160, 86.000],
  ["M9", 213.160, 88.000],
  ["M9", 217.160, 72.000],
  ["M9", 217.160, 74.000],
  ["M9", 217.160, 76.000],
  ["M9", 217.160, 78.000],
  ["M9", 217.160, 80.000],
  ["M9", 217.160, 82.000],
  ["M9", 217.160, 84.000],
  ["M9", 217.160, 86.000],
  ["M9", 217.160, 88.000],
  ["M9", 221.160, 72.000],
  ["M9", 221.160, 74.000],
  ["M9", 221.160, 76.000],
  ["M9", 221.160, 78.000],
  ["M9", 221.160, 80.000],
  ["M9", 221.160, 82.000],
  ["M9", 221.160, 84.000],
  ["M9", 221.160, 86.000],
  ["M9", 221.160, 88.000],
  ["M9", 225.160, 72.000],
  ["M9", 225.160, 74.000],
  ["M9", 225.160, 76.000],
  ["M9", 225.160, 78.000],
  ["M9", 225.160, 80.000],
  ["M9", 225.160, 82.000],
  ["M9", 225.160, 84.000],
  ["M9", 225.160, 86.000],
  ["M9", 225.160, 88.000],
  ["M9", 253.160, 72.000],
  ["M9", 253.160, 74.000],
  ["M9", 253.160, 76.000],
  ["M9", 253.160, 78.000],
  ["M9", 253.160, 80.000],
  ["M9", 253.160, 82.000],
  ["M9", 253.160, 84.000],
  ["M9", 253.160, 86.000],
  ["M9", 253.160, 88.000],
  ["M9", 257.160, 72.000],
  ["M9", 257.160, 74.000],
  ["M9", 257.160, 76.000],
  ["M9", 257.160, 78.000],
  ["M9", 257.160, 80.000],
  ["M9", 257.160, 82.000],
  ["M9", 257.160, 84.000],
  ["M9", 257.160, 86.000],
  ["M9", 257.160, 88.000],
  ["M9", 261.160, 72.000],
  ["M9", 261.160, 74.000],
  ["M9", 261.160, 76.000],
  ["M9", 261.160, 78.000],
  ["M9", 261.160, 80.000],
  ["M9", 261.160, 82.000],
  ["M9", 261.160, 84.000],
  ["M9", 261.160, 86.000],
  ["M9", 261.160, 88.000],
  ["M9", 265.160, 72.000],
  ["M9", 265.160, 74.000],
  ["M9", 265.160, 76.000],
  ["M9", 265.160, 78.000],
  ["M9", 265.160, 80.000],
  ["M9", 265.160, 82.000],
  ["M9", 265.160, 84.000],
  ["M9", 265.160, 86.000],
  ["M9", 265.160, 88.000],
  ["M9", 13.160, 112.000],
  ["M9", 13.160, 114.000],
  ["M9", 13.160, 116.000],
  ["M9", 13.160, 118.000],
  ["M9", 13.160, 120.000],
  ["M9", 13.160, 122.000],
  ["M9", 13.160, 124.000],
  ["M9", 13.160, 126.000],
  ["M9", 13.160, 128.000],
  ["M9", 17.160, 112.000],
  ["M9", 17.160, 114.000],
  ["M9", 17.160, 116.000],
  ["M9", 17.160, 118.000],
  ["M9", 17.160, 120.000],
  ["M9", 17.160, 122.000],
  ["M9", 17.160, 124.000],
  ["M9", 17.160, 126.000],
  ["M9", 17.160, 128.000],
  ["M9", 21.160, 112.000],
  ["M9", 21.160, 114.000],
  ["M9", 21.160, 116.000],
  ["M9", 21.160, 118.000],
  ["M9", 21.160, 120.000],
  ["M9", 21.160, 122.000],
  ["M9", 21.160, 124.000],
  ["M9", 21.160, 126.000],
  ["M9", 21.160, 128.000],
  ["M9", 25.160, 112.000],
  ["M9", 25.160, 114.000],
  ["M9", 25.160, 116.000],
  ["M9", 25.160, 118.000],
  ["M9", 25.160, 120.000],
  ["M9", 25.160, 122.000],
  ["M9", 25.160, 124.000],
  ["M9", 25.160, 126.000],
  ["M9", 25.160, 128.000],
  ["M9", 53.160, 112.000],
  ["M9", 53.160, 114.000],
  ["M9", 53.160, 116.000],
  ["M9", 53.160, 118.000],
  ["M9", 53.160, 120.000],
  ["M9", 53.160, 122.000],
  ["M9", 53.160, 124.000],
  ["M9", 53.160, 126.000],
  ["M9", 53.160, 128.000],
  ["M9", 57.160, 112.000],
  ["M9", 57.160, 114.000],
  ["M9", 57.160, 116.000],
  ["M9", 57.160, 118.000],
  ["M9", 57.160, 120.000],
  ["M9", 57.160, 122.000],
  ["M9", 57.160, 124.000],
  ["M9", 57.160, 126.000],
  ["M9", 57.160, 128.000],
  ["M9", 61.160, 112.000],
  ["M9", 61.160, 114.000],
  ["M9", 61.160, 116.000],
  ["M9", 61.160, 118.000],
  ["M9", 61.160, 120.000],
  ["M9", 61.160, 122.000],
  ["M9", 61.160, 124.000],
  ["M9", 61.160, 126.000],
  ["M9", 61.160, 128.000],
  ["M9", 65.160, 112.000],
  ["M9", 65.160, 114.000],
  ["M9", 65.160, 116.000],
  ["M9", 65.160, 118.000],
  ["M9", 65.160, 120.000],
  ["M9", 65.160, 122.000],
  ["M9", 65.160, 124.000],
  ["M9", 65.160, 126.000],
  ["M9", 65.160, 128.000],
  ["M9", 93.160, 112.000],
  ["M9", 93.160, 114.000],
  ["M9", 93.160, 116.000],
  ["M9", 93.160, 118.000],
  ["M9", 93.160, 120.000],
  ["M9", 93.160, 122.000],
  ["M9", 93.160, 124.000],
  ["M9", 93.160, 126.000],
  ["M9", 93.160, 128.000],
  ["M9", 97.160, 112.000],
  ["M9", 97.160, 114.000],
  ["M9", 97.160, 116.000],
  ["M9", 97.160, 118.000],
  ["M9", 97.160, 120.000],
  ["M9", 97.160, 122.000],
  ["M9", 97.160, 124.000],
  ["M9", 97.160, 126.000],
  ["M9", 97.160, 128.000],
  ["M9", 101.160, 112.000],
  ["M9", 101.160, 114.000],
  ["M9", 101.160, 116.000],
  ["M9", 101.160, 118.000],
  ["M9", 101.160, 120.000],
  ["M9", 101.160, 122.000],
  ["M9", 101.160, 124.000],
  ["M9", 101.160, 126.000],
  ["M9", 101.160, 128.000],
  ["M9", 105.160, 112.000],
  ["M9", 105.160, 114.000],
  ["M9", 105.160, 116.000],
  ["M9", 105.160, 118.000],
  ["M9", 105.160, 120.000],
  ["M9", 105.160, 122.000],
  ["M9", 105.160, 124.000],
  ["M9", 105.160, 126.000],
  ["M9", 105.160, 128.000],
  ["M9", 133.160, 112.000],
  ["M9", 133.160, 114.000],
  ["M9", 133.160, 116.000],
  ["M9", 133.160, 118.000],
  ["M9", 133.160, 120.000],
  ["M9", 133.160, 122.000],
  ["M9", 133.160, 124.000],
  ["M9", 133.160, 126.000],
  ["M9", 133.160, 128.000],
  ["M9", 137.160, 112.000],
  ["M9", 137.160, 114.000],
  ["M9", 137.160, 116.000],
  ["M9", 137.160, 118.000],
  ["M9", 137.160, 120.000],
  ["M9", 137.160, 122.000],
  ["M9", 137.160, 124.000],
  ["M9", 137.160, 126.000],
  ["M9", 137.160, 128.000],
  ["M9", 141.160, 112.000],
  ["M9", 141.160, 114.000],
  ["M9", 141.160, 116.000],
  ["M9", 141.160, 118.000],
  ["M9", 141.160, 120.000],
  ["M9", 141.160, 122.000],
  ["M9", 141.160, 124.000],
  ["M9", 141.160, 126.000],
  ["M9", 141.160, 128.000],
  ["M9", 145.160, 112.000],
  ["M9", 145.160, 114.000],
  ["M9", 145.160, 116.000],
  ["M9", 145.160, 118.000],
  ["M9", 145.160, 120.000],
  ["M9", 145.160, 122.000],
  ["M9", 145.160, 124.000],
  ["M9", 145.160, 126.000],
  ["M9", 145.160, 128.000],
  ["M9", 173.160, 112.000],
  ["M9", 173.160, 114.000],
  ["M9", 173.160, 116.000],
  ["M9", 173.160, 118.000],
  ["M9", 173.160, 120.000],
  ["M9", 173.160, 122.000],
  ["M9", 173.160, 124.000],
  ["M9", 173.160, 126.000],
  ["M9", 173.160, 128.000],
  ["M9", 177.160, 112.000],
  ["M9", 177.160, 114.000],
  ["M9", 177.160, 116.000],
  ["M9", 177.160, 118.000],
  ["M9", 177.160, 120.000],
  ["M9", 177.160, 122.000],
  ["M9", 177.160, 124.000],
  ["M9", 177.160, 126.000],
  ["M9", 177.160, 128.000],
  ["M9", 181.160, 112.000],
  ["M9", 181.160, 114.000],
  ["M9", 181.160, 116.000],
  ["M9", 181.160, 118.000],
  ["M9", 181.160, 120.000],
  ["M9", 181.160, 122.000],
  ["M9", 181.160, 124.000],
  ["M9", 181.160, 126.000],
  ["M9", 181.160, 128.000],
  ["M9", 185.160, 112.000],
  ["M9", 185.160, 114.000],
  ["M9", 185.160, 116.000],
  ["M9", 185.160, 118.000],
  ["M9", 185.160, 120.000],
  ["M9", 185.160, 122.000],
  ["M9", 185.160, 124.000],
  ["M9", 185.160, 126.000],
  ["M9", 185.160, 128.000],
  ["M9", 213.160, 112.000],
  ["M9", 213.160, 114.000],
  ["M9", 213.160, 116.000],
  ["M9", 213.160, 118.000],
  ["M9", 213.160, 120.000],
  ["M9", 213.160, 122.000],
  ["M9", 213.160, 124.000],
  ["M9", 213.160, 126.000],
  ["M9", 213.160, 128.000],
  ["M9", 217.160, 112.000],
  ["M9", 217.160, 114.000],
  ["M9", 217.160, 116.000],
  ["M9", 217.160, 118.000],
  ["M9", 217.160, 120.000],
  ["M9", 217.160, 122.000],
  ["M9", 217.160, 124.000],
  ["M9", 217.160, 126.000],
  ["M9", 217.160, 128.000],
  ["M9", 221.160, 112.000],
  ["M9", 221.160, 114.000],
  ["M9", 221.160, 116.000],
  ["M9", 221.160, 118.000],
  ["M9", 221.160, 120.000],
  ["M9", 221.160, 122.000],
  ["M9", 221.160, 124.000],
  ["M9", 221.160, 126.000],
  ["M9", 221.160, 128.000],
  ["M9", 225.160, 112.000],
  ["M9", 225.160, 114.000],
  ["M9", 225.160, 116.000],
  ["M9", 225.160, 118.000],
  ["M9", 225.160, 120.000],
  ["M9", 225.160, 122.000],
  ["M9", 225.160, 124.000],
  ["M9", 225.160, 126.000],
  ["M9", 225.160, 128.000],
  ["M9", 253.160, 112.000],
  ["M9", 253.160, 114.000],
  ["M9", 253.160, 116.000],
  ["M9", 253.160, 118.000],
  ["M9", 253.160, 120.000],
  ["M9", 253.160, 122.000],
  ["M9", 253.160, 124.000],
  ["M9", 253.160, 126.000],
  ["M9", 253.160, 128.000],
  ["M9", 257.160, 112.000],
  ["M9", 257.160, 114.000],
  ["M9", 257.160, 116.000],
  ["M9", 257.160, 118.000],
  ["M9", 257.160, 120.000],
  ["M9", 257.160, 122.000],
  ["M9", 257.160, 124.000],
  ["M9", 257.160, 126.000],
  ["M9", 257.160, 128.000],
  ["M9", 261.160, 112.000],
  ["M9", 261.160, 114.000],
  ["M9", 261.160, 116.000],
  ["M9", 261.160, 118.000],
  ["M9", 261.160, 120.000],
  ["M9", 261.160, 122.000],
  ["M9", 261.160, 124.000],
  ["M9", 261.160, 126.000],
  ["M9", 261.160, 128.000],
  ["M9", 265.160, 112.000],
  ["M9", 265.160, 114.000],
  ["M9", 265.160, 116.000],
  ["M9", 265.160, 118.000],
  ["M9", 265.160, 120.000],
  ["M9", 265.160, 122.000],
  ["M9", 265.160, 124.000],
  ["M9", 265.160, 126.000],
  ["M9", 265.160, 128.000],
]

# Bench with the power monitors bound into the macros and clock gates, and the invariant
# checkers into the sequencer, the fit and the lanes
# The design check takes no bind in the bench of the design file, so they run here, in
# every run of the bench list.
[[extra_bench]]
top = "baroda_cei_tb"
files = ["tb/baroda_cei_tb.sv", "tb/baroda_cei_tb_power.sv", "tests/bench/baroda_cei_tb_invariants.sv"]
plusargs = [
  "+test=workload +power",
  "+test=replay +power",
  "+test=axi +power",
  "+test=framing +power",
  "+test=reset_core +power",
  "+test=reset_axi +power",
  "+test=reset_both +seed=1 +power",
  "+test=reset_both +seed=2 +power",
  "+test=cases +power",
]

# SRAMs, with the project's own models
[[macro]]
name = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

# Modes, functional first
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Scan is stitched in layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chained after placement; the RTL ties scan_out low"

# Resets, each into a two-flop synchronizer of its own clock
[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "aresetn"]
modes = ["func", "shift"]
reason = "asynchronous reset inputs, each taken by a cei_reset_sync on its own clock; shift mode leaves scan_en free, so the synchronizers' data inputs are searched there too"

# AXI responses are OKAY or SLVERR only, and registers are whole words
[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave answers OKAY (00) or SLVERR (10), so the low response bit is always 0"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "every register is a 32-bit word, and the interface ignores address bits 1:0"
