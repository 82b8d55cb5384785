include = "signoff/prs_cluster.limits.toml"
design = "designs/prs_cluster.json"

[files]
synth = "build/prs_cluster/synth/netlist.v"
def = "build/prs_cluster/6_final.def"
gds = "build/prs_cluster/6_final.gds"

# POWER
# The bumps feed M9 over their pads, as scripts/bumps.tcl places them on this die.
[power.sources]
VDD = [
  ["M9", 11.143, 17.015],
  ["M9", 11.143, 19.015],
  ["M9", 11.143, 21.015],
  ["M9", 11.143, 23.015],
  ["M9", 11.143, 25.015],
  ["M9", 11.143, 27.015],
  ["M9", 11.143, 29.015],
  ["M9", 11.143, 31.015],
  ["M9", 17.393, 17.015],
  ["M9", 17.393, 19.015],
  ["M9", 17.393, 21.015],
  ["M9", 17.393, 23.015],
  ["M9", 17.393, 25.015],
  ["M9", 17.393, 27.015],
  ["M9", 17.393, 29.015],
  ["M9", 17.393, 31.015],
  ["M9", 111.143, 17.015],
  ["M9", 111.143, 19.015],
  ["M9", 111.143, 21.015],
  ["M9", 111.143, 23.015],
  ["M9", 111.143, 25.015],
  ["M9", 111.143, 27.015],
  ["M9", 111.143, 29.015],
  ["M9", 111.143, 31.015],
  ["M9", 117.393, 17.015],
  ["M9", 117.393, 19.015],
  ["M9", 117.393, 21.015],
  ["M9", 117.393, 23.015],
  ["M9", 117.393, 25.015],
  ["M9", 117.393, 27.015],
  ["M9", 117.393, 29.015],
  ["M9", 117.393, 31.015],
  ["M9", 211.143, 17.015],
  ["M9", 211.143, 19.015],
  ["M9", 211.143, 21.015],
  ["M9", 211.143, 23.015],
  ["M9", 211.143, 25.015],
  ["M9", 211.143, 27.015],
  ["M9", 211.143, 29.015],
  ["M9", 211.143, 31.015],
  ["M9", 217.393, 17.015],
  ["M9", 217.393, 19.015],
  ["M9", 217.393, 21.015],
  ["M9", 217.393, 23.015],
  ["M9", 217.393, 25.015],
  ["M9", 217.393, 27.015],
  ["M9", 217.393, 29.015],
  ["M9", 217.393, 31.015],
  ["M9", 311.144, 17.015],
  ["M9", 311.144, 19.015],
  ["M9", 311.144, 21.015],
  ["M9", 311.144, 23.015],
  ["M9", 311.144, 25.015],
  ["M9", 311.144, 27.015],
  ["M9", 311.144, 29.015],
  ["M9", 311.144, 31.015],
  ["M9", 317.394, 17.015],
  ["M9", 317.394, 19.015],
  ["M9", 317.394, 21.015],
  ["M9", 317.394, 23.015],
  ["M9", 317.394, 25.015],
  ["M9", 317.394, 27.015],
  ["M9", 317.394, 29.015],
  ["M9", 317.394, 31.015],
  ["M9", 411.144, 17.015],
  ["M9", 411.144, 19.015],
  ["M9", 411.144, 21.015],
  ["M9", 411.144, 23.015],
  ["M9", 411.144, 25.015],
  ["M9", 411.144, 27.015],
  ["M9", 411.144, 29.015],
  ["M9", 411.144, 31.015],
  ["M9", 417.394, 17.015],
  ["M9", 417.394, 19.015],
  ["M9", 417.394, 21.015],
  ["M9", 417.394, 23.015],
  ["M9", 417.394, 25.015],
  ["M9", 417.394, 27.015],
  ["M9", 417.394, 29.015],
  ["M9", 417.394, 31.015],
  ["M9", 61.143, 67.015],
  ["M9", 61.143, 69.015],
  ["M9", 61.143, 71.015],
  ["M9", 61.143, 73.015],
  ["M9", 61.143, 75.015],
  ["M9", 61.143, 77.015],
  ["M9", 61.143, 79.015],
  ["M9", 61.143, 81.015],
  ["M9", 67.393, 67.015],
  ["M9", 67.393, 69.015],
  ["M9", 67.393, 71.015],
  ["M9", 67.393, 73.015],
  ["M9", 67.393, 75.015],
  ["M9", 67.393, 77.015],
  ["M9", 67.393, 79.015],
  ["M9", 67.393, 81.015],
  ["M9", 161.143, 67.015],
  ["M9", 161.143, 69.015],
  ["M9", 161.143, 71.015],
  ["M9", 161.143, 73.015],
  ["M9", 161.143, 75.015],
  ["M9", 161.143, 77.015],
  ["M9", 161.143, 79.015],
  ["M9", 161.143, 81.015],
  ["M9", 167.393, 67.015],
  ["M9", 167.393, 69.015],
  ["M9", 167.393, 71.015],
  ["M9", 167.393, 73.015],
  ["M9", 167.393, 75.015],
  ["M9", 167.393, 77.015],
  ["M9", 167.393, 79.015],
  ["M9", 167.393, 81.015],
  ["M9", 261.144, 67.015],
  ["M9", 261.144, 69.015],
  ["M9", 261.144, 71.015],
  ["M9", 261.144, 73.015],
  ["M9", 261.144, 75.015],
  ["M9", 261.144, 77.015],
  ["M9", 261.144, 79.015],
  ["M9", 261.144, 81.015],
  ["M9", 267.394, 67.015],
  ["M9", 267.394, 69.015],
  ["M9", 267.394, 71.015],
  ["M9", 267.394, 73.015],
  ["M9", 267.394, 75.015],
  ["M9", 267.394, 77.015],
  ["M9", 267.394, 79.015],
  ["M9", 267.394, 81.015],
  ["M9", 361.144, 67.015],
  ["M9", 361.144, 69.015],
  ["M9", 361.144, 71.015],
  ["M9", 361.144, 73.015],
  ["M9", 361.144, 75.015],
  ["M9", 361.144, 77.015],
  ["M9", 361.144, 79.015],
  ["M9", 361.144, 81.015],
  ["M9", 367.394, 67.015],
  ["M9", 367.394, 69.015],
  ["M9", 367.394, 71.015],
  ["M9", 367.394, 73.015],
  ["M9", 367.394, 75.015],
  ["M9", 367.394, 77.015],
  ["M9", 367.394, 79.015],
  ["M9", 367.394, 81.015],
  ["M9", 11.143, 117.015],
  ["M9", 11.143, 119.015],
  ["M9", 11.143, 121.015],
  ["M9", 11.143, 123.015],
  ["M9", 11.143, 125.015],
  ["M9", 11.143, 127.015],
  ["M9", 11.143, 129.015],
  ["M9", 11.143, 131.015],
  ["M9", 17.393, 117.015],
  ["M9", 17.393, 119.015],
  ["M9", 17.393, 121.015],
  ["M9", 17.393, 123.015],
  ["M9", 17.393, 125.015],
  ["M9", 17.393, 127.015],
  ["M9", 17.393, 129.015],
  ["M9", 17.393, 131.015],
  ["M9", 111.143, 117.015],
  ["M9", 111.143, 119.015],
  ["M9", 111.143, 121.015],
  ["M9", 111.143, 123.015],
  ["M9", 111.143, 125.015],
  ["M9", 111.143, 127.015],
  ["M9", 111.143, 129.015],
  ["M9", 111.143, 131.015],
  ["M9", 117.393, 117.015],
  ["M9", 117.393, 119.015],
  ["M9", 117.393, 121.015],
  ["M9", 117.393, 123.015],
  ["M9", 117.393, 125.015],
  ["M9", 117.393, 127.015],
  ["M9", 117.393, 129.015],
  ["M9", 117.393, 131.015],
  ["M9", 211.143, 117.015],
  ["M9", 211.143, 119.015],
  ["M9", 211.143, 121.015],
  ["M9", 211.143, 123.015],
  ["M9", 211.143, 125.015],
  ["M9", 211.143, 127.015],
  ["M9", 211.143, 129.015],
  ["M9", 211.143, 131.015],
  ["M9", 217.393, 117.015],
  ["M9", 217.393, 119.015],
  ["M9", 217.393, 121.015],
  ["M9", 217.393, 123.015],
  ["M9", 217.393, 125.015],
  ["M9", 217.393, 127.015],
  ["M9", 217.393, 129.015],
  ["M9", 217.393, 131.015],
  ["M9", 311.144, 117.015],
  ["M9", 311.144, 119.015],
  ["M9", 311.144, 121.015],
  ["M9", 311.144, 123.015],
  ["M9", 311.144, 125.015],
  ["M9", 311.144, 127.015],
  ["M9", 311.144, 129.015],
  ["M9", 311.144, 131.015],
  ["M9", 317.394, 117.015],
  ["M9", 317.394, 119.015],
  ["M9", 317.394, 121.015],
  ["M9", 317.394, 123.015],
  ["M9", 317.394, 125.015],
  ["M9", 317.394, 127.015],
  ["M9", 317.394, 129.015],
  ["M9", 317.394, 131.015],
  ["M9", 411.144, 117.015],
  ["M9", 411.144, 119.015],
  ["M9", 411.144, 121.015],
  ["M9", 411.144, 123.015],
  ["M9", 411.144, 125.015],
  ["M9", 411.144, 127.015],
  ["M9", 411.144, 129.015],
  ["M9", 411.144, 131.015],
  ["M9", 417.394, 117.015],
  ["M9", 417.394, 119.015],
  ["M9", 417.394, 121.015],
  ["M9", 417.394, 123.015],
  ["M9", 417.394, 125.015],
  ["M9", 417.394, 127.015],
  ["M9", 417.394, 129.015],
  ["M9", 417.394, 131.015],
  ["M9", 61.143, 167.015],
  ["M9", 61.143, 169.015],
  ["M9", 61.143, 171.015],
  ["M9", 61.143, 173.015],
  ["M9", 61.143, 175.015],
  ["M9", 61.143, 177.015],
  ["M9", 61.143, 179.015],
  ["M9", 61.143, 181.015],
  ["M9", 67.393, 167.015],
  ["M9", 67.393, 169.015],
  ["M9", 67.393, 171.015],
  ["M9", 67.393, 173.015],
  ["M9", 67.393, 175.015],
  ["M9", 67.393, 177.015],
  ["M9", 67.393, 179.015],
  ["M9", 67.393, 181.015],
  ["M9", 161.143, 167.015],
  ["M9", 161.143, 169.015],
  ["M9", 161.143, 171.015],
  ["M9", 161.143, 173.015],
  ["M9", 161.143, 175.015],
  ["M9", 161.143, 177.015],
  ["M9", 161.143, 179.015],
  ["M9", 161.143, 181.015],
  ["M9", 167.393, 167.015],
  ["M9", 167.393, 169.015],
  ["M9", 167.393, 171.015],
  ["M9", 167.393, 173.015],
  ["M9", 167.393, 175.015],
  ["M9", 167.393, 177.015],
  ["M9", 167.393, 179.015],
  ["M9", 167.393, 181.015],
  ["M9", 261.144, 167.015],
  ["M9", 261.144, 169.015],
  ["M9", 261.144, 171.015],
  ["M9", 261.144, 173.015],
  ["M9", 261.144, 175.015],
  ["M9", 261.144, 177.015],
  ["M9", 261.144, 179.015],
  ["M9", 261.144, 181.015],
  ["M9", 267.394, 167.015],
  ["M9", 267.394, 169.015],
  ["M9", 267.394, 171.015],
  ["M9", 267.394, 173.015],
  ["M9", 267.394, 175.015],
  ["M9", 267.394, 177.015],
  ["M9", 267.394, 179.015],
  ["M9", 267.394, 181.015],
  ["M9", 361.144, 167.015],
  ["M9", 361.144, 169.015],
  ["M9", 361.144, 171.015],
  ["M9", 361.144, 173.015],
  ["M9", 361.144, 175.015],
  ["M9", 361.144, 177.015],
  ["M9", 361.144, 179.015],
  ["M9", 361.144, 181.015],
  ["M9", 367.394, 167.015],
  ["M9", 367.394, 169.015],
  ["M9", 367.394, 171.015],
  ["M9", 367.394, 173.015],
  ["M9", 367.394, 175.015],
  ["M9", 367.394, 177.015],
  ["M9", 367.394, 179.015],
  ["M9", 367.394, 181.015],
  ["M9", 11.143, 217.015],
  ["M9", 11.143, 219.015],
  ["M9", 11.143, 221.015],
  ["M9", 11.143, 223.015],
  ["M9", 11.143, 225.015],
  ["M9", 11.143, 227.015],
  ["M9", 11.143, 229.015],
  ["M9", 11.143, 231.015],
  ["M9", 17.393, 217.015],
  ["M9", 17.393, 219.015],
  ["M9", 17.393, 221.015],
  ["M9", 17.393, 223.015],
  ["M9", 17.393, 225.015],
  ["M9", 17.393, 227.015],
  ["M9", 17.393, 229.015],
  ["M9", 17.393, 231.015],
  ["M9", 111.143, 217.015],
  ["M9", 111.143, 219.015],
  ["M9", 111.143, 221.015],
  ["M9", 111.143, 223.015],
  ["M9", 111.143, 225.015],
  ["M9", 111.143, 227.015],
  ["M9", 111.143, 229.015],
  ["M9", 111.143, 231.015],
  ["M9", 117.393, 217.015],
  ["M9", 117.393, 219.015],
  ["M9", 117.393, 221.015],
  ["M9", 117.393, 223.015],
  ["M9", 117.393, 225.015],
  ["M9", 117.393, 227.015],
  ["M9", 117.393, 229.015],
  ["M9", 117.393, 231.015],
  ["M9", 211.143, 217.015],
  ["M9", 211.143, 219.015],
  ["M9", 211.143, 221.015],
  ["M9", 211.143, 223.015],
  ["M9", 211.143, 225.015],
  ["M9", 211.143, 227.015],
  ["M9", 211.143, 229.015],
  ["M9", 211.143, 231.015],
  ["M9", 217.393, 217.015],
  ["M9", 217.393, 219.015],
  ["M9", 217.393, 221.015],
  ["M9", 217.393, 223.015],
  ["M9", 217.393, 225.015],
  ["M9", 217.393, 227.015],
  ["M9", 217.393, 229.015],
  ["M9", 217.393, 231.015],
  ["M9", 311.144, 217.015],
  ["M9", 311.144, 219.015],
  ["M9", 311.144, 221.015],
  ["M9", 311.144, 223.015],
  ["M9", 311.144, 225.015],
  ["M9", 311.144, 227.015],
  ["M9", 311.144, 229.015],
  ["M9", 311.144, 231.015],
  ["M9", 317.394, 217.015],
  ["M9", 317.394, 219.015],
  ["M9", 317.394, 221.015],
  ["M9", 317.394, 223.015],
  ["M9", 317.394, 225.015],
  ["M9", 317.394, 227.015],
  ["M9", 317.394, 229.015],
  ["M9", 317.394, 231.015],
  ["M9", 411.144, 217.015],
  ["M9", 411.144, 219.015],
  ["M9", 411.144, 221.015],
  ["M9", 411.144, 223.015],
  ["M9", 411.144, 225.015],
  ["M9", 411.144, 227.015],
  ["M9", 411.144, 229.015],
  ["M9", 411.144, 231.015],
  ["M9", 417.394, 217.015],
  ["M9", 417.394, 219.015],
  ["M9", 417.394, 221.015],
  ["M9", 417.394, 223.015],
  ["M9", 417.394, 225.015],
  ["M9", 417.394, 227.015],
  ["M9", 417.394, 229.015],
  ["M9", 417.394, 231.015],
  ["M9", 61.143, 267.015],
  ["M9", 61.143, 269.015],
  ["M9", 61.143, 271.015],
  ["M9", 61.143, 273.015],
  ["M9", 61.143, 275.015],
  ["M9", 61.143, 277.015],
  ["M9", 61.143, 279.015],
  ["M9", 61.143, 281.015],
  ["M9", 67.393, 267.015],
  ["M9", 67.393, 269.015],
  ["M9", 67.393, 271.015],
  ["M9", 67.393, 273.015],
  ["M9", 67.393, 275.015],
  ["M9", 67.393, 277.015],
  ["M9", 67.393, 279.015],
  ["M9", 67.393, 281.015],
  ["M9", 161.143, 267.015],
  ["M9", 161.143, 269.015],
  ["M9", 161.143, 271.015],
  ["M9", 161.143, 273.015],
  ["M9", 161.143, 275.015],
  ["M9", 161.143, 277.015],
  ["M9", 161.143, 279.015],
  ["M9", 161.143, 281.015],
  ["M9", 167.393, 267.015],
  ["M9", 167.393, 269.015],
  ["M9", 167.393, 271.015],
  ["M9", 167.393, 273.015],
  ["M9", 167.393, 275.015],
  ["M9", 167.393, 277.015],
  ["M9", 167.393, 279.015],
  ["M9", 167.393, 281.015],
  ["M9", 261.144, 267.015],
  ["M9", 261.144, 269.015],
  ["M9", 261.144, 271.015],
  ["M9", 261.144, 273.015],
  ["M9", 261.144, 275.015],
  ["M9", 261.144, 277.015],
  ["M9", 261.144, 279.015],
  ["M9", 261.144, 281.015],
  ["M9", 267.394, 267.015],
  ["M9", 267.394, 269.015],
  ["M9", 267.394, 271.015],
  ["M9", 267.394, 273.015],
  ["M9", 267.394, 275.015],
  ["M9", 267.394, 277.015],
  ["M9", 267.394, 279.015],
  ["M9", 267.394, 281.015],
  ["M9", 361.144, 267.015],
  ["M9", 361.144, 269.015],
  ["M9", 361.144, 271.015],
  ["M9", 361.144, 273.015],
  ["M9", 361.144, 275.015],
  ["M9", 361.144, 277.015],
  ["M9", 361.144, 279.015],
  ["M9", 361.144, 281.015],
  ["M9", 367.394, 267.015],
  ["M9", 367.394, 269.015],
  ["M9", 367.394, 271.015],
  ["M9", 367.394, 273.015],
  ["M9", 367.394, 275.015],
  ["M9", 367.394, 277.015],
  ["M9", 367.394, 279.015],
  ["M9", 367.394, 281.015],
  ["M9", 11.143, 317.015],
  ["M9", 11.143, 319.015],
  ["M9", 11.143, 321.015],
  ["M9", 11.143, 323.015],
  ["M9", 11.143, 325.015],
  ["M9", 11.143, 327.015],
  ["M9", 11.143, 329.015],
  ["M9", 11.143, 331.015],
  ["M9", 17.393, 317.015],
  ["M9", 17.393, 319.015],
  ["M9", 17.393, 321.015],
  ["M9", 17.393, 323.015],
  ["M9", 17.393, 325.015],
  ["M9", 17.393, 327.015],
  ["M9", 17.393, 329.015],
  ["M9", 17.393, 331.015],
  ["M9", 111.143, 317.015],
  ["M9", 111.143, 319.015],
  ["M9", 111.143, 321.015],
  ["M9", 111.143, 323.015],
  ["M9", 111.143, 325.015],
  ["M9", 111.143, 327.015],
  ["M9", 111.143, 329.015],
  ["M9", 111.143, 331.015],
  ["M9", 117.393, 317.015],
  ["M9", 117.393, 319.015],
  ["M9", 117.393, 321.015],
  ["M9", 117.393, 323.015],
  ["M9", 117.393, 325.015],
  ["M9", 117.393, 327.015],
  ["M9", 117.393, 329.015],
  ["M9", 117.393, 331.015],
  ["M9", 211.143, 317.015],
  ["M9", 211.143, 319.015],
  ["M9", 211.143, 321.015],
  ["M9", 211.143, 323.015],
  ["M9", 211.143, 325.015],
  ["M9", 211.143, 327.015],
  ["M9", 211.143, 329.015],
  ["M9", 211.143, 331.015],
  ["M9", 217.393, 317.015],
  ["M9", 217.393, 319.015],
  ["M9", 217.393, 321.015],
  ["M9", 217.393, 323.015],
  ["M9", 217.393, 325.015],
  ["M9", 217.393, 327.015],
  ["M9", 217.393, 329.015],
  ["M9", 217.393, 331.015],
  ["M9", 311.144, 317.015],
  ["M9", 311.144, 319.015],
  ["M9", 311.144, 321.015],
  ["M9", 311.144, 323.015],
  ["M9", 311.144, 325.015],
  ["M9", 311.144, 327.015],
  ["M9", 311.144, 329.015],
  ["M9", 311.144, 331.015],
  ["M9", 317.394, 317.015],
  ["M9", 317.394, 319.015],
  ["M9", 317.394, 321.015],
  ["M9", 317.394, 323.015],
  ["M9", 317.394, 325.015],
  ["M9", 317.394, 327.015],
  ["M9", 317.394, 329.015],
  ["M9", 317.394, 331.015],
  ["M9", 411.144, 317.015],
  ["M9", 411.144, 319.015],
  ["M9", 411.144, 321.015],
  ["M9", 411.144, 323.015],
  ["M9", 411.144, 325.015],
  ["M9", 411.144, 327.015],
  ["M9", 411.144, 329.015],
  ["M9", 411.144, 331.015],
  ["M9", 417.394, 317.015],
  ["M9", 417.394, 319.015],
  ["M9", 417.394, 321.015],
  ["M9", 417.394, 323.015],
  ["M9", 417.394, 325.015],
  ["M9", 417.394, 327.015],
  ["M9", 417.394, 329.015],
  ["M9", 417.394, 331.015],
]
VSS = [
  ["M9", 58.018, 17.015],
  ["M9", 58.018, 19.015],
  ["M9", 58.018, 21.015],
  ["M9", 58.018, 23.015],
  ["M9", 58.018, 25.015],
  ["M9", 58.018, 27.015],
  ["M9", 58.018, 29.015],
  ["M9", 58.018, 31.015],
  ["M9", 64.268, 17.015],
  ["M9", 64.268, 19.015],
  ["M9", 64.268, 21.015],
  ["M9", 64.268, 23.015],
  ["M9", 64.268, 25.015],
  ["M9", 64.268, 27.015],
  ["M9", 64.268, 29.015],
  ["M9", 64.268, 31.015],
  ["M9", 158.018, 17.015],
  ["M9", 158.018, 19.015],
  ["M9", 158.018, 21.015],
  ["M9", 158.018, 23.015],
  ["M9", 158.018, 25.015],
  ["M9", 158.018, 27.015],
  ["M9", 158.018, 29.015],
  ["M9", 158.018, 31.015],
  ["M9", 164.268, 17.015],
  ["M9", 164.268, 19.015],
  ["M9", 164.268, 21.015],
  ["M9", 164.268, 23.015],
  ["M9", 164.268, 25.015],
  ["M9", 164.268, 27.015],
  ["M9", 164.268, 29.015],
  ["M9", 164.268, 31.015],
  ["M9", 258.019, 17.015],
  ["M9", 258.019, 19.015],
  ["M9", 258.019, 21.015],
  ["M9", 258.019, 23.015],
  ["M9", 258.019, 25.015],
  ["M9", 258.019, 27.015],
  ["M9", 258.019, 29.015],
  ["M9", 258.019, 31.015],
  ["M9", 264.269, 17.015],
  ["M9", 264.269, 19.015],
  ["M9", 264.269, 21.015],
  ["M9", 264.269, 23.015],
  ["M9", 264.269, 25.015],
  ["M9", 264.269, 27.015],
  ["M9", 264.269, 29.015],
  ["M9", 264.269, 31.015],
  ["M9", 358.019, 17.015],
  ["M9", 358.019, 19.015],
  ["M9", 358.019, 21.015],
  ["M9", 358.019, 23.015],
  ["M9", 358.019, 25.015],
  ["M9", 358.019, 27.015],
  ["M9", 358.019, 29.015],
  ["M9", 358.019, 31.015],
  ["M9", 364.269, 17.015],
  ["M9", 364.269, 19.015],
  ["M9", 364.269, 21.015],
  ["M9", 364.269, 23.015],
  ["M9", 364.269, 25.015],
  ["M9", 364.269, 27.015],
  ["M9", 364.269, 29.015],
  ["M9", 364.269, 31.015],
  ["M9", 8.018, 67.015],
  ["M9", 8.018, 69.015],
  ["M9", 8.018, 71.015],
  ["M9", 8.018, 73.015],
  ["M9", 8.018, 75.015],
  ["M9", 8.018, 77.015],
  ["M9", 8.018, 79.015],
  ["M9", 8.018, 81.015],
  ["M9", 14.268, 67.015],
  ["M9", 14.268, 69.015],
  ["M9", 14.268, 71.015],
  ["M9", 14.268, 73.015],
  ["M9", 14.268, 75.015],
  ["M9", 14.268, 77.015],
  ["M9", 14.268, 79.015],
  ["M9", 14.268, 81.015],
  ["M9", 108.018, 67.015],
  ["M9", 108.018, 69.015],
  ["M9", 108.018, 71.015],
  ["M9", 108.018, 73.015],
  ["M9", 108.018, 75.015],
  ["M9", 108.018, 77.015],
  ["M9", 108.018, 79.015],
  ["M9", 108.018, 81.015],
  ["M9", 114.268, 67.015],
  ["M9", 114.268, 69.015],
  ["M9", 114.268, 71.015],
  ["M9", 114.268, 73.015],
  ["M9", 114.268, 75.015],
  ["M9", 114.268, 77.015],
  ["M9", 114.268, 79.015],
  ["M9", 114.268, 81.015],
  ["M9", 208.018, 67.015],
  ["M9", 208.018, 69.015],
  ["M9", 208.018, 71.015],
  ["M9", 208.018, 73.015],
  ["M9", 208.018, 75.015],
  ["M9", 208.018, 77.015],
  ["M9", 208.018, 79.015],
  ["M9", 208.018, 81.015],
  ["M9", 214.268, 67.015],
  ["M9", 214.268, 69.015],
  ["M9", 214.268, 71.015],
  ["M9", 214.268, 73.015],
  ["M9", 214.268, 75.015],
  ["M9", 214.268, 77.015],
  ["M9", 214.268, 79.015],
  ["M9", 214.268, 81.015],
  ["M9", 308.019, 67.015],
  ["M9", 308.019, 69.015],
  ["M9", 308.019, 71.015],
  ["M9", 308.019, 73.015],
  ["M9", 308.019, 75.015],
  ["M9", 308.019, 77.015],
  ["M9", 308.019, 79.015],
  ["M9", 308.019, 81.015],
  ["M9", 314.269, 67.015],
  ["M9", 314.269, 69.015],
  ["M9", 314.269, 71.015],
  ["M9", 314.269, 73.015],
  ["M9", 314.269, 75.015],
  ["M9", 314.269, 77.015],
  ["M9", 314.269, 79.015],
  ["M9", 314.269, 81.015],
  ["M9", 408.019, 67.015],
  ["M9", 408.019, 69.015],
  ["M9", 408.019, 71.015],
  ["M9", 408.019, 73.015],
  ["M9", 408.019, 75.015],
  ["M9", 408.019, 77.015],
  ["M9", 408.019, 79.015],
  ["M9", 408.019, 81.015],
  ["M9", 414.269, 67.015],
  ["M9", 414.269, 69.015],
  ["M9", 414.269, 71.015],
  ["M9", 414.269, 73.015],
  ["M9", 414.269, 75.015],
  ["M9", 414.269, 77.015],
  ["M9", 414.269, 79.015],
  ["M9", 414.269, 81.015],
  ["M9", 58.018, 117.015],
  ["M9", 58.018, 119.015],
  ["M9", 58.018, 121.015],
  ["M9", 58.018, 123.015],
  ["M9", 58.018, 125.015],
  ["M9", 58.018, 127.015],
  ["M9", 58.018, 129.015],
  ["M9", 58.018, 131.015],
  ["M9", 64.268, 117.015],
  ["M9", 64.268, 119.015],
  ["M9", 64.268, 121.015],
  ["M9", 64.268, 123.015],
  ["M9", 64.268, 125.015],
  ["M9", 64.268, 127.015],
  ["M9", 64.268, 129.015],
  ["M9", 64.268, 131.015],
  ["M9", 158.018, 117.015],
  ["M9", 158.018, 119.015],
  ["M9", 158.018, 121.015],
  ["M9", 158.018, 123.015],
  ["M9", 158.018, 125.015],
  ["M9", 158.018, 127.015],
  ["M9", 158.018, 129.015],
  ["M9", 158.018, 131.015],
  ["M9", 164.268, 117.015],
  ["M9", 164.268, 119.015],
  ["M9", 164.268, 121.015],
  ["M9", 164.268, 123.015],
  ["M9", 164.268, 125.015],
  ["M9", 164.268, 127.015],
  ["M9", 164.268, 129.015],
  ["M9", 164.268, 131.015],
  ["M9", 258.019, 117.015],
  ["M9", 258.019, 119.015],
  ["M9", 258.019, 121.015],
  ["M9", 258.019, 123.015],
  ["M9", 258.019, 125.015],
  ["M9", 258.019, 127.015],
  ["M9", 258.019, 129.015],
  ["M9", 258.019, 131.015],
  ["M9", 264.269, 117.015],
  ["M9", 264.269, 119.015],
  ["M9", 264.269, 121.015],
  ["M9", 264.269, 123.015],
  ["M9", 264.269, 125.015],
  ["M9", 264.269, 127.015],
  ["M9", 264.269, 129.015],
  ["M9", 264.269, 131.015],
  ["M9", 358.019, 117.015],
  ["M9", 358.019, 119.015],
  ["M9", 358.019, 121.015],
  ["M9", 358.019, 123.015],
  ["M9", 358.019, 125.015],
  ["M9", 358.019, 127.015],
  ["M9", 358.019, 129.015],
  ["M9", 358.019, 131.015],
  ["M9", 364.269, 117.015],
  ["M9", 364.269, 119.015],
  ["M9", 364.269, 121.015],
  ["M9", 364.269, 123.015],
  ["M9", 364.269, 125.015],
  ["M9", 364.269, 127.015],
  ["M9", 364.269, 129.015],
  ["M9", 364.269, 131.015],
  ["M9", 8.018, 167.015],
  ["M9", 8.018, 169.015],
  ["M9", 8.018, 171.015],
  ["M9", 8.018, 173.015],
  ["M9", 8.018, 175.015],
  ["M9", 8.018, 177.015],
  ["M9", 8.018, 179.015],
  ["M9", 8.018, 181.015],
  ["M9", 14.268, 167.015],
  ["M9", 14.268, 169.015],
  ["M9", 14.268, 171.015],
  ["M9", 14.268, 173.015],
  ["M9", 14.268, 175.015],
  ["M9", 14.268, 177.015],
  ["M9", 14.268, 179.015],
  ["M9", 14.268, 181.015],
  ["M9", 108.018, 167.015],
  ["M9", 108.018, 169.015],
  ["M9", 108.018, 171.015],
  ["M9", 108.018, 173.015],
  ["M9", 108.018, 175.015],
  ["M9", 108.018, 177.015],
  ["M9", 108.018, 179.015],
  ["M9", 108.018, 181.015],
  ["M9", 114.268, 167.015],
  ["M9", 114.268, 169.015],
  ["M9", 114.268, 171.015],
  ["M9", 114.268, 173.015],
  ["M9", 114.268, 175.015],
  ["M9", 114.268, 177.015],
  ["M9", 114.268, 179.015],
  ["M9", 114.268, 181.015],
  ["M9", 208.018, 167.015],
  ["M9", 208.018, 169.015],
  ["M9", 208.018, 171.015],
  ["M9", 208.018, 173.015],
  ["M9", 208.018, 175.015],
  ["M9", 208.018, 177.015],
  ["M9", 208.018, 179.015],
  ["M9", 208.018, 181.015],
  ["M9", 214.268, 167.015],
  ["M9", 214.268, 169.015],
  ["M9", 214.268, 171.015],
  ["M9", 214.268, 173.015],
  ["M9", 214.268, 175.015],
  ["M9", 214.268, 177.015],
  ["M9", 214.268, 179.015],
  ["M9", 214.268, 181.015],
  ["M9", 308.019, 167.015],
  ["M9", 308.019, 169.015],
  ["M9", 308.019, 171.015],
  ["M9", 308.019, 173.015],
  ["M9", 308.019, 175.015],
  ["M9", 308.019, 177.015],
  ["M9", 308.019, 179.015],
  ["M9", 308.019, 181.015],
  ["M9", 314.269, 167.015],
  ["M9", 314.269, 169.015],
  ["M9", 314.269, 171.015],
  ["M9", 314.269, 173.015],
  ["M9", 314.269, 175.015],
  ["M9", 314.269, 177.015],
  ["M9", 314.269, 179.015],
  ["M9", 314.269, 181.015],
  ["M9", 408.019, 167.015],
  ["M9", 408.019, 169.015],
  ["M9", 408.019, 171.015],
  ["M9", 408.019, 173.015],
  ["M9", 408.019, 175.015],
  ["M9", 408.019, 177.015],
  ["M9", 408.019, 179.015],
  ["M9", 408.019, 181.015],
  ["M9", 414.269, 167.015],
  ["M9", 414.269, 169.015],
  ["M9", 414.269, 171.015],
  ["M9", 414.269, 173.015],
  ["M9", 414.269, 175.015],
  ["M9", 414.269, 177.015],
  ["M9", 414.269, 179.015],
  ["M9", 414.269, 181.015],
  ["M9", 58.018, 217.015],
  ["M9", 58.018, 219.015],
  ["M9", 58.018, 221.015],
  ["M9", 58.018, 223.015],
  ["M9", 58.018, 225.015],
  ["M9", 58.018, 227.015],
  ["M9", 58.018, 229.015],
  ["M9", 58.018, 231.015],
  ["M9", 64.268, 217.015],
  ["M9", 64.268, 219.015],
  ["M9", 64.268, 221.015],
  ["M9", 64.268, 223.015],
  ["M9", 64.268, 225.015],
  ["M9", 64.268, 227.015],
  ["M9", 64.268, 229.015],
  ["M9", 64.268, 231.015],
  ["M9", 158.018, 217.015],
  ["M9", 158.018, 219.015],
  ["M9", 158.018, 221.015],
  ["M9", 158.018, 223.015],
  ["M9", 158.018, 225.015],
  ["M9", 158.018, 227.015],
  ["M9", 158.018, 229.015],
  ["M9", 158.018, 231.015],
  ["M9", 164.268, 217.015],
  ["M9", 164.268, 219.015],
  ["M9", 164.268, 221.015],
  ["M9", 164.268, 223.015],
  ["M9", 164.268, 225.015],
  ["M9", 164.268, 227.015],
  ["M9", 164.268, 229.015],
  ["M9", 164.268, 231.015],
  ["M9", 258.019, 217.015],
  ["M9", 258.019, 219.015],
  ["M9", 258.019, 221.015],
  ["M9", 258.019, 223.015],
  ["M9", 258.019, 225.015],
  ["M9", 258.019, 227.015],
  ["M9", 258.019, 229.015],
  ["M9", 258.019, 231.015],
  ["M9", 264.269, 217.015],
  ["M9", 264.269, 219.015],
  ["M9", 264.269, 221.015],
  ["M9", 264.269, 223.015],
  ["M9", 264.269, 225.015],
  ["M9", 264.269, 227.015],
  ["M9", 264.269, 229.015],
  ["M9", 264.269, 231.015],
  ["M9", 358.019, 217.015],
  ["M9", 358.019, 219.015],
  ["M9", 358.019, 221.015],
  ["M9", 358.019, 223.015],
  ["M9", 358.019, 225.015],
  ["M9", 358.019, 227.015],
  ["M9", 358.019, 229.015],
  ["M9", 358.019, 231.015],
  ["M9", 364.269, 217.015],
  ["M9", 364.269, 219.015],
  ["M9", 364.269, 221.015],
  ["M9", 364.269, 223.015],
  ["M9", 364.269, 225.015],
  ["M9", 364.269, 227.015],
  ["M9", 364.269, 229.015],
  ["M9", 364.269, 231.015],
  ["M9", 8.018, 267.015],
  ["M9", 8.018, 269.015],
  ["M9", 8.018, 271.015],
  ["M9", 8.018, 273.015],
  ["M9", 8.018, 275.015],
  ["M9", 8.018, 277.015],
  ["M9", 8.018, 279.015],
  ["M9", 8.018, 281.015],
  ["M9", 14.268, 267.015],
  ["M9", 14.268, 269.015],
  ["M9", 14.268, 271.015],
  ["M9", 14.268, 273.015],
  ["M9", 14.268, 275.015],
  ["M9", 14.268, 277.015],
  ["M9", 14.268, 279.015],
  ["M9", 14.268, 281.015],
  ["M9", 108.018, 267.015],
  ["M9", 108.018, 269.015],
  ["M9", 108.018, 271.015],
  ["M9", 108.018, 273.015],
  ["M9", 108.018, 275.015],
  ["M9", 108.018, 277.015],
  ["M9", 108.018, 279.015],
  ["M9", 108.018, 281.015],
  ["M9", 114.268, 267.015],
  ["M9", 114.268, 269.015],
  ["M9", 114.268, 271.015],
  ["M9", 114.268, 273.015],
  ["M9", 114.268, 275.015],
  ["M9", 114.268, 277.015],
  ["M9", 114.268, 279.015],
  ["M9", 114.268, 281.015],
  ["M9", 208.018, 267.015],
  ["M9", 208.018, 269.015],
  ["M9", 208.018, 271.015],
  ["M9", 208.018, 273.015],
  ["M9", 208.018, 275.015],
  ["M9", 208.018, 277.015],
  ["M9", 208.018, 279.015],
  ["M9", 208.018, 281.015],
  ["M9", 214.268, 267.015],
  ["M9", 214.268, 269.015],
  ["M9", 214.268, 271.015],
  ["M9", 214.268, 273.015],
  ["M9", 214.268, 275.015],
  ["M9", 214.268, 277.015],
  ["M9", 214.268, 279.015],
  ["M9", 214.268, 281.015],
  ["M9", 308.019, 267.015],
  ["M9", 308.019, 269.015],
  ["M9", 308.019, 271.015],
  ["M9", 308.019, 273.015],
  ["M9", 308.019, 275.015],
  ["M9", 308.019, 277.015],
  ["M9", 308.019, 279.015],
  ["M9", 308.019, 281.015],
  ["M9", 314.269, 267.015],
  ["M9", 314.269, 269.015],
  ["M9", 314.269, 271.015],
  ["M9", 314.269, 273.015],
  ["M9", 314.269, 275.015],
  ["M9", 314.269, 277.015],
  ["M9", 314.269, 279.015],
  ["M9", 314.269, 281.015],
  ["M9", 408.019, 267.015],
  ["M9", 408.019, 269.015],
  ["M9", 408.019, 271.015],
  ["M9", 408.019, 273.015],
  ["M9", 408.019, 275.015],
  ["M9", 408.019, 277.015],
  ["M9", 408.019, 279.015],
  ["M9", 408.019, 281.015],
  ["M9", 414.269, 267.015],
  ["M9", 414.269, 269.015],
  ["M9", 414.269, 271.015],
  ["M9", 414.269, 273.015],
  ["M9", 414.269, 275.015],
  ["M9", 414.269, 277.015],
  ["M9", 414.269, 279.015],
  ["M9", 414.269, 281.015],
  ["M9", 58.018, 317.015],
  ["M9", 58.018, 319.015],
  ["M9", 58.018, 321.015],
  ["M9", 58.018, 323.015],
  ["M9", 58.018, 325.015],
  ["M9", 58.018, 327.015],
  ["M9", 58.018, 329.015],
  ["M9", 58.018, 331.015],
  ["M9", 64.268, 317.015],
  ["M9", 64.268, 319.015],
  ["M9", 64.268, 321.015],
  ["M9", 64.268, 323.015],
  ["M9", 64.268, 325.015],
  ["M9", 64.268, 327.015],
  ["M9", 64.268, 329.015],
  ["M9", 64.268, 331.015],
  ["M9", 158.018, 317.015],
  ["M9", 158.018, 319.015],
  ["M9", 158.018, 321.015],
  ["M9", 158.018, 323.015],
  ["M9", 158.018, 325.015],
  ["M9", 158.018, 327.015],
  ["M9", 158.018, 329.015],
  ["M9", 158.018, 331.015],
  ["M9", 164.268, 317.015],
  ["M9", 164.268, 319.015],
  ["M9", 164.268, 321.015],
  ["M9", 164.268, 323.015],
  ["M9", 164.268, 325.015],
  ["M9", 164.268, 327.015],
  ["M9", 164.268, 329.015],
  ["M9", 164.268, 331.015],
  ["M9", 258.019, 317.015],
  ["M9", 258.019, 319.015],
  ["M9", 258.019, 321.015],
  ["M9", 258.019, 323.015],
  ["M9", 258.019, 325.015],
  ["M9", 258.019, 327.015],
  ["M9", 258.019, 329.015],
  ["M9", 258.019, 331.015],
  ["M9", 264.269, 317.015],
  ["M9", 264.269, 319.015],
  ["M9", 264.269, 321.015],
  ["M9", 264.269, 323.015],
  ["M9", 264.269, 325.015],
  ["M9", 264.269, 327.015],
  ["M9", 264.269, 329.015],
  ["M9", 264.269, 331.015],
  ["M9", 358.019, 317.015],
  ["M9", 358.019, 319.015],
  ["M9", 358.019, 321.015],
  ["M9", 358.019, 323.015],
  ["M9", 358.019, 325.015],
  ["M9", 358.019, 327.015],
  ["M9", 358.019, 329.015],
  ["M9", 358.019, 331.015],
  ["M9", 364.269, 317.015],
  ["M9", 364.269, 319.015],
  ["M9", 364.269, 321.015],
  ["M9", 364.269, 323.015],
  ["M9", 364.269, 325.015],
  ["M9", 364.269, 327.015],
  ["M9", 364.269, 329.015],
  ["M9", 364.269, 331.015],
]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/prs_cluster.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/prs_cluster.shift.sdc"]

# MACROS
[[macro]]
name = "prs_partition"
lef = "build/prs_partition/abstract/prs_partition.lef"
gds = "build/prs_partition/6_final.gds"
lib = { slow = "build/prs_partition/abstract/prs_partition_ss.lib", typical = "build/prs_partition/abstract/prs_partition_tt.lib", fast = "build/prs_partition/abstract/prs_partition_ff.lib" }

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and stitched after placement"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.u_first", "u_core_reset_sync.u_second"]
modes = ["func"]
reason = "core reset synchronizer: asserts at once and releases on the second core_clk edge"

[[crossing]]
scheme = "reset"
from = ["bus_rst_n"]
to = ["u_bus_reset_sync.u_first", "u_bus_reset_sync.u_second"]
modes = ["func"]
reason = "bus reset synchronizer: asserts at once and releases on the second bus_clk edge"

[[crossing]]
scheme = "other"
from = ["core_rst_n"]
modes = ["func"]
reason = "The raw core reset clears the synchronizer at once and gates every port handshake, as the interface specification's section on resets states, so no transfer is taken from the moment it falls. Registers that it reaches this way are held in reset by the synchronized reset until its release two edges after core_rst_n rises, which is synchronous."

[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_partition*.scan_in"]
modes = ["func"]
reason = "Scan inputs carry data in shift mode alone. In the functional mode scan_en is held at 0, so the partitions' scan flops take their functional inputs."
