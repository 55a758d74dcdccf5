# written by flow/top/bumps.tcl with 3_pdn.odb
# 10 x 5 bumps at 48.0 um, 16.0 um pads, VDD and VSS in a checkerboard
[power.sources]
VDD = [
  ["M9", 32.088, 21.930],
  ["M9", 32.088, 27.930],
  ["M9", 32.088, 33.930],
  ["M9", 24.088, 21.930],
  ["M9", 24.088, 27.930],
  ["M9", 24.088, 33.930],
  ["M9", 32.088, 117.930],
  ["M9", 32.088, 123.930],
  ["M9", 32.088, 129.930],
  ["M9", 24.088, 117.930],
  ["M9", 24.088, 123.930],
  ["M9", 24.088, 129.930],
  ["M9", 32.088, 213.930],
  ["M9", 32.088, 219.930],
  ["M9", 32.088, 225.930],
  ["M9", 24.088, 213.930],
  ["M9", 24.088, 219.930],
  ["M9", 24.088, 225.930],
  ["M9", 80.088, 69.930],
  ["M9", 80.088, 75.930],
  ["M9", 80.088, 81.930],
  ["M9", 72.088, 69.930],
  ["M9", 72.088, 75.930],
  ["M9", 72.088, 81.930],
  ["M9", 80.088, 165.930],
  ["M9", 80.088, 171.930],
  ["M9", 80.088, 177.930],
  ["M9", 72.088, 165.930],
  ["M9", 72.088, 171.930],
  ["M9", 72.088, 177.930],
  ["M9", 128.088, 21.930],
  ["M9", 128.088, 27.930],
  ["M9", 128.088, 33.930],
  ["M9", 120.088, 21.930],
  ["M9", 120.088, 27.930],
  ["M9", 120.088, 33.930],
  ["M9", 128.088, 117.930],
  ["M9", 128.088, 123.930],
  ["M9", 128.088, 129.930],
  ["M9", 120.088, 117.930],
  ["M9", 120.088, 123.930],
  ["M9", 120.088, 129.930],
  ["M9", 128.088, 213.930],
  ["M9", 128.088, 219.930],
  ["M9", 128.088, 225.930],
  ["M9", 120.088, 213.930],
  ["M9", 120.088, 219.930],
  ["M9", 120.088, 225.930],
  ["M9", 176.088, 69.930],
  ["M9", 176.088, 75.930],
  ["M9", 176.088, 81.930],
  ["M9", 168.088, 69.930],
  ["M9", 168.088, 75.930],
  ["M9", 168.088, 81.930],
  ["M9", 176.088, 165.930],
  ["M9", 176.088, 171.930],
  ["M9", 176.088, 177.930],
  ["M9", 168.088, 165.930],
  ["M9", 168.088, 171.930],
  ["M9", 168.088, 177.930],
  ["M9", 224.088, 21.930],
  ["M9", 224.088, 27.930],
  ["M9", 224.088, 33.930],
  ["M9", 216.088, 21.930],
  ["M9", 216.088, 27.930],
  ["M9", 216.088, 33.930],
  ["M9", 224.088, 117.930],
  ["M9", 224.088, 123.930],
  ["M9", 224.088, 129.930],
  ["M9", 216.088, 117.930],
  ["M9", 216.088, 123.930],
  ["M9", 216.088, 129.930],
  ["M9", 224.088, 213.930],
  ["M9", 224.088, 219.930],
  ["M9", 224.088, 225.930],
  ["M9", 216.088, 213.930],
  ["M9", 216.088, 219.930],
  ["M9", 216.088, 225.930],
  ["M9", 272.088, 69.930],
  ["M9", 272.088, 75.930],
  ["M9", 272.088, 81.930],
  ["M9", 264.088, 69.930],
  ["M9", 264.088, 75.930],
  ["M9", 264.088, 81.930],
  ["M9", 272.088, 165.930],
  ["M9", 272.088, 171.930],
  ["M9", 272.088, 177.930],
  ["M9", 264.088, 165.930],
  ["M9", 264.088, 171.930],
  ["M9", 264.088, 177.930],
  ["M9", 320.088, 21.930],
  ["M9", 320.088, 27.930],
  ["M9", 320.088, 33.930],
  ["M9", 312.088, 21.930],
  ["M9", 312.088, 27.930],
  ["M9", 312.088, 33.930],
  ["M9", 320.088, 117.930],
  ["M9", 320.088, 123.930],
  ["M9", 320.088, 129.930],
  ["M9", 312.088, 117.930],
  ["M9", 312.088, 123.930],
  ["M9", 312.088, 129.930],
  ["M9", 320.088, 213.930],
  ["M9", 320.088, 219.930],
  ["M9", 320.088, 225.930],
  ["M9", 312.088, 213.930],
  ["M9", 312.088, 219.930],
  ["M9", 312.088, 225.930],
  ["M9", 368.088, 69.930],
  ["M9", 368.088, 75.930],
  ["M9", 368.088, 81.930],
  ["M9", 360.088, 69.930],
  ["M9", 360.088, 75.930],
  ["M9", 360.088, 81.930],
  ["M9", 368.088, 165.930],
  ["M9", 368.088, 171.930],
  ["M9", 368.088, 177.930],
  ["M9", 360.088, 165.930],
  ["M9", 360.088, 171.930],
  ["M9", 360.088, 177.930],
  ["M9", 416.088, 21.930],
  ["M9", 416.088, 27.930],
  ["M9", 416.088, 33.930],
  ["M9", 408.088, 21.930],
  ["M9", 408.088, 27.930],
  ["M9", 408.088, 33.930],
  ["M9", 416.088, 117.930],
  ["M9", 416.088, 123.930],
  ["M9", 416.088, 129.930],
  ["M9", 408.088, 117.930],
  ["M9", 408.088, 123.930],
  ["M9", 408.088, 129.930],
  ["M9", 416.088, 213.930],
  ["M9", 416.088, 219.930],
  ["M9", 416.088, 225.930],
  ["M9", 408.088, 213.930],
  ["M9", 408.088, 219.930],
  ["M9", 408.088, 225.930],
  ["M9", 464.088, 69.930],
  ["M9", 464.088, 75.930],
  ["M9", 464.088, 81.930],
  ["M9", 456.088, 69.930],
  ["M9", 456.088, 75.930],
  ["M9", 456.088, 81.930],
  ["M9", 464.088, 165.930],
  ["M9", 464.088, 171.930],
  ["M9", 464.088, 177.930],
  ["M9", 456.088, 165.930],
  ["M9", 456.088, 171.930],
  ["M9", 456.088, 177.930],
]
VSS = [
  ["M9", 28.088, 69.930],
  ["M9", 28.088, 75.930],
  ["M9", 28.088, 81.930],
  ["M9", 20.088, 69.930],
  ["M9", 20.088, 75.930],
  ["M9", 20.088, 81.930],
  ["M9", 28.088, 165.930],
  ["M9", 28.088, 171.930],
  ["M9", 28.088, 177.930],
  ["M9", 20.088, 165.930],
  ["M9", 20.088, 171.930],
  ["M9", 20.088, 177.930],
  ["M9", 76.088, 21.930],
  ["M9", 76.088, 27.930],
  ["M9", 76.088, 33.930],
  ["M9", 68.088, 21.930],
  ["M9", 68.088, 27.930],
  ["M9", 68.088, 33.930],
  ["M9", 76.088, 117.930],
  ["M9", 76.088, 123.930],
  ["M9", 76.088, 129.930],
  ["M9", 68.088, 117.930],
  ["M9", 68.088, 123.930],
  ["M9", 68.088, 129.930],
  ["M9", 76.088, 213.930],
  ["M9", 76.088, 219.930],
  ["M9", 76.088, 225.930],
  ["M9", 68.088, 213.930],
  ["M9", 68.088, 219.930],
  ["M9", 68.088, 225.930],
  ["M9", 124.088, 69.930],
  ["M9", 124.088, 75.930],
  ["M9", 124.088, 81.930],
  ["M9", 116.088, 69.930],
  ["M9", 116.088, 75.930],
  ["M9", 116.088, 81.930],
  ["M9", 124.088, 165.930],
  ["M9", 124.088, 171.930],
  ["M9", 124.088, 177.930],
  ["M9", 116.088, 165.930],
  ["M9", 116.088, 171.930],
  ["M9", 116.088, 177.930],
  ["M9", 172.088, 21.930],
  ["M9", 172.088, 27.930],
  ["M9", 172.088, 33.930],
  ["M9", 164.088, 21.930],
  ["M9", 164.088, 27.930],
  ["M9", 164.088, 33.930],
  ["M9", 172.088, 117.930],
  ["M9", 172.088, 123.930],
  ["M9", 172.088, 129.930],
  ["M9", 164.088, 117.930],
  ["M9", 164.088, 123.930],
  ["M9", 164.088, 129.930],
  ["M9", 172.088, 213.930],
  ["M9", 172.088, 219.930],
  ["M9", 172.088, 225.930],
  ["M9", 164.088, 213.930],
  ["M9", 164.088, 219.930],
  ["M9", 164.088, 225.930],
  ["M9", 220.088, 69.930],
  ["M9", 220.088, 75.930],
  ["M9", 220.088, 81.930],
  ["M9", 212.088, 69.930],
  ["M9", 212.088, 75.930],
  ["M9", 212.088, 81.930],
  ["M9", 220.088, 165.930],
  ["M9", 220.088, 171.930],
  ["M9", 220.088, 177.930],
  ["M9", 212.088, 165.930],
  ["M9", 212.088, 171.930],
  ["M9", 212.088, 177.930],
  ["M9", 268.088, 21.930],
  ["M9", 268.088, 27.930],
  ["M9", 268.088, 33.930],
  ["M9", 260.088, 21.930],
  ["M9", 260.088, 27.930],
  ["M9", 260.088, 33.930],
  ["M9", 268.088, 117.930],
  ["M9", 268.088, 123.930],
  ["M9", 268.088, 129.930],
  ["M9", 260.088, 117.930],
  ["M9", 260.088, 123.930],
  ["M9", 260.088, 129.930],
  ["M9", 268.088, 213.930],
  ["M9", 268.088, 219.930],
  ["M9", 268.088, 225.930],
  ["M9", 260.088, 213.930],
  ["M9", 260.088, 219.930],
  ["M9", 260.088, 225.930],
  ["M9", 316.088, 69.930],
  ["M9", 316.088, 75.930],
  ["M9", 316.088, 81.930],
  ["M9", 308.088, 69.930],
  ["M9", 308.088, 75.930],
  ["M9", 308.088, 81.930],
  ["M9", 316.088, 165.930],
  ["M9", 316.088, 171.930],
  ["M9", 316.088, 177.930],
  ["M9", 308.088, 165.930],
  ["M9", 308.088, 171.930],
  ["M9", 308.088, 177.930],
  ["M9", 364.088, 21.930],
  ["M9", 364.088, 27.930],
  ["M9", 364.088, 33.930],
  ["M9", 356.088, 21.930],
  ["M9", 356.088, 27.930],
  ["M9", 356.088, 33.930],
  ["M9", 364.088, 117.930],
  ["M9", 364.088, 123.930],
  ["M9", 364.088, 129.930],
  ["M9", 356.088, 117.930],
  ["M9", 356.088, 123.930],
  ["M9", 356.088, 129.930],
  ["M9", 364.088, 213.930],
  ["M9", 364.088, 219.930],
  ["M9", 364.088, 225.930],
  ["M9", 356.088, 213.930],
  ["M9", 356.088, 219.930],
  ["M9", 356.088, 225.930],
  ["M9", 412.088, 69.930],
  ["M9", 412.088, 75.930],
  ["M9", 412.088, 81.930],
  ["M9", 404.088, 69.930],
  ["M9", 404.088, 75.930],
  ["M9", 404.088, 81.930],
  ["M9", 412.088, 165.930],
  ["M9", 412.088, 171.930],
  ["M9", 412.088, 177.930],
  ["M9", 404.088, 165.930],
  ["M9", 404.088, 171.930],
  ["M9", 404.088, 177.930],
  ["M9", 460.088, 21.930],
  ["M9", 460.088, 27.930],
  ["M9", 460.088, 33.930],
  ["M9", 452.088, 21.930],
  ["M9", 452.088, 27.930],
  ["M9", 452.088, 33.930],
  ["M9", 460.088, 117.930],
  ["M9", 460.088, 123.930],
  ["M9", 460.088, 129.930],
  ["M9", 452.088, 117.930],
  ["M9", 452.088, 123.930],
  ["M9", 452.088, 129.930],
  ["M9", 460.088, 213.930],
  ["M9", 460.088, 219.930],
  ["M9", 460.088, 225.930],
  ["M9", 452.088, 213.930],
  ["M9", 452.088, 219.930],
  ["M9", 452.088, 225.930],
]
