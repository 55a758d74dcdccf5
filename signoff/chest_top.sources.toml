# written by flow/top/bumps.tcl with 3_pdn.odb
# 10 x 5 bumps at 48.0 um, 16.0 um pads, VDD and VSS in a checkerboard
[power.sources]
VDD = [
  ["M9", 25.008, 21.930],
  ["M9", 25.008, 27.930],
  ["M9", 25.008, 33.930],
  ["M9", 17.008, 21.930],
  ["M9", 17.008, 27.930],
  ["M9", 17.008, 33.930],
  ["M9", 25.008, 117.930],
  ["M9", 25.008, 123.930],
  ["M9", 25.008, 129.930],
  ["M9", 17.008, 117.930],
  ["M9", 17.008, 123.930],
  ["M9", 17.008, 129.930],
  ["M9", 25.008, 213.930],
  ["M9", 25.008, 219.930],
  ["M9", 25.008, 225.930],
  ["M9", 17.008, 213.930],
  ["M9", 17.008, 219.930],
  ["M9", 17.008, 225.930],
  ["M9", 73.008, 69.930],
  ["M9", 73.008, 75.930],
  ["M9", 73.008, 81.930],
  ["M9", 65.008, 69.930],
  ["M9", 65.008, 75.930],
  ["M9", 65.008, 81.930],
  ["M9", 73.008, 165.930],
  ["M9", 73.008, 171.930],
  ["M9", 73.008, 177.930],
  ["M9", 65.008, 165.930],
  ["M9", 65.008, 171.930],
  ["M9", 65.008, 177.930],
  ["M9", 121.008, 21.930],
  ["M9", 121.008, 27.930],
  ["M9", 121.008, 33.930],
  ["M9", 113.008, 21.930],
  ["M9", 113.008, 27.930],
  ["M9", 113.008, 33.930],
  ["M9", 121.008, 117.930],
  ["M9", 121.008, 123.930],
  ["M9", 121.008, 129.930],
  ["M9", 113.008, 117.930],
  ["M9", 113.008, 123.930],
  ["M9", 113.008, 129.930],
  ["M9", 121.008, 213.930],
  ["M9", 121.008, 219.930],
  ["M9", 121.008, 225.930],
  ["M9", 113.008, 213.930],
  ["M9", 113.008, 219.930],
  ["M9", 113.008, 225.930],
  ["M9", 169.008, 69.930],
  ["M9", 169.008, 75.930],
  ["M9", 169.008, 81.930],
  ["M9", 161.008, 69.930],
  ["M9", 161.008, 75.930],
  ["M9", 161.008, 81.930],
  ["M9", 169.008, 165.930],
  ["M9", 169.008, 171.930],
  ["M9", 169.008, 177.930],
  ["M9", 161.008, 165.930],
  ["M9", 161.008, 171.930],
  ["M9", 161.008, 177.930],
  ["M9", 217.008, 21.930],
  ["M9", 217.008, 27.930],
  ["M9", 217.008, 33.930],
  ["M9", 209.008, 21.930],
  ["M9", 209.008, 27.930],
  ["M9", 209.008, 33.930],
  ["M9", 217.008, 117.930],
  ["M9", 217.008, 123.930],
  ["M9", 217.008, 129.930],
  ["M9", 209.008, 117.930],
  ["M9", 209.008, 123.930],
  ["M9", 209.008, 129.930],
  ["M9", 217.008, 213.930],
  ["M9", 217.008, 219.930],
  ["M9", 217.008, 225.930],
  ["M9", 209.008, 213.930],
  ["M9", 209.008, 219.930],
  ["M9", 209.008, 225.930],
  ["M9", 265.008, 69.930],
  ["M9", 265.008, 75.930],
  ["M9", 265.008, 81.930],
  ["M9", 257.008, 69.930],
  ["M9", 257.008, 75.930],
  ["M9", 257.008, 81.930],
  ["M9", 265.008, 165.930],
  ["M9", 265.008, 171.930],
  ["M9", 265.008, 177.930],
  ["M9", 257.008, 165.930],
  ["M9", 257.008, 171.930],
  ["M9", 257.008, 177.930],
  ["M9", 313.008, 21.930],
  ["M9", 313.008, 27.930],
  ["M9", 313.008, 33.930],
  ["M9", 305.008, 21.930],
  ["M9", 305.008, 27.930],
  ["M9", 305.008, 33.930],
  ["M9", 313.008, 117.930],
  ["M9", 313.008, 123.930],
  ["M9", 313.008, 129.930],
  ["M9", 305.008, 117.930],
  ["M9", 305.008, 123.930],
  ["M9", 305.008, 129.930],
  ["M9", 313.008, 213.930],
  ["M9", 313.008, 219.930],
  ["M9", 313.008, 225.930],
  ["M9", 305.008, 213.930],
  ["M9", 305.008, 219.930],
  ["M9", 305.008, 225.930],
  ["M9", 361.008, 69.930],
  ["M9", 361.008, 75.930],
  ["M9", 361.008, 81.930],
  ["M9", 353.008, 69.930],
  ["M9", 353.008, 75.930],
  ["M9", 353.008, 81.930],
  ["M9", 361.008, 165.930],
  ["M9", 361.008, 171.930],
  ["M9", 361.008, 177.930],
  ["M9", 353.008, 165.930],
  ["M9", 353.008, 171.930],
  ["M9", 353.008, 177.930],
  ["M9", 409.008, 21.930],
  ["M9", 409.008, 27.930],
  ["M9", 409.008, 33.930],
  ["M9", 401.008, 21.930],
  ["M9", 401.008, 27.930],
  ["M9", 401.008, 33.930],
  ["M9", 409.008, 117.930],
  ["M9", 409.008, 123.930],
  ["M9", 409.008, 129.930],
  ["M9", 401.008, 117.930],
  ["M9", 401.008, 123.930],
  ["M9", 401.008, 129.930],
  ["M9", 409.008, 213.930],
  ["M9", 409.008, 219.930],
  ["M9", 409.008, 225.930],
  ["M9", 401.008, 213.930],
  ["M9", 401.008, 219.930],
  ["M9", 401.008, 225.930],
  ["M9", 457.008, 69.930],
  ["M9", 457.008, 75.930],
  ["M9", 457.008, 81.930],
  ["M9", 449.008, 69.930],
  ["M9", 449.008, 75.930],
  ["M9", 449.008, 81.930],
  ["M9", 457.008, 165.930],
  ["M9", 457.008, 171.930],
  ["M9", 457.008, 177.930],
  ["M9", 449.008, 165.930],
  ["M9", 449.008, 171.930],
  ["M9", 449.008, 177.930],
]
VSS = [
  ["M9", 21.008, 69.930],
  ["M9", 21.008, 75.930],
  ["M9", 21.008, 81.930],
  ["M9", 13.008, 69.930],
  ["M9", 13.008, 75.930],
  ["M9", 13.008, 81.930],
  ["M9", 21.008, 165.930],
  ["M9", 21.008, 171.930],
  ["M9", 21.008, 177.930],
  ["M9", 13.008, 165.930],
  ["M9", 13.008, 171.930],
  ["M9", 13.008, 177.930],
  ["M9", 69.008, 21.930],
  ["M9", 69.008, 27.930],
  ["M9", 69.008, 33.930],
  ["M9", 61.008, 21.930],
  ["M9", 61.008, 27.930],
  ["M9", 61.008, 33.930],
  ["M9", 69.008, 117.930],
  ["M9", 69.008, 123.930],
  ["M9", 69.008, 129.930],
  ["M9", 61.008, 117.930],
  ["M9", 61.008, 123.930],
  ["M9", 61.008, 129.930],
  ["M9", 69.008, 213.930],
  ["M9", 69.008, 219.930],
  ["M9", 69.008, 225.930],
  ["M9", 61.008, 213.930],
  ["M9", 61.008, 219.930],
  ["M9", 61.008, 225.930],
  ["M9", 117.008, 69.930],
  ["M9", 117.008, 75.930],
  ["M9", 117.008, 81.930],
  ["M9", 109.008, 69.930],
  ["M9", 109.008, 75.930],
  ["M9", 109.008, 81.930],
  ["M9", 117.008, 165.930],
  ["M9", 117.008, 171.930],
  ["M9", 117.008, 177.930],
  ["M9", 109.008, 165.930],
  ["M9", 109.008, 171.930],
  ["M9", 109.008, 177.930],
  ["M9", 165.008, 21.930],
  ["M9", 165.008, 27.930],
  ["M9", 165.008, 33.930],
  ["M9", 157.008, 21.930],
  ["M9", 157.008, 27.930],
  ["M9", 157.008, 33.930],
  ["M9", 165.008, 117.930],
  ["M9", 165.008, 123.930],
  ["M9", 165.008, 129.930],
  ["M9", 157.008, 117.930],
  ["M9", 157.008, 123.930],
  ["M9", 157.008, 129.930],
  ["M9", 165.008, 213.930],
  ["M9", 165.008, 219.930],
  ["M9", 165.008, 225.930],
  ["M9", 157.008, 213.930],
  ["M9", 157.008, 219.930],
  ["M9", 157.008, 225.930],
  ["M9", 213.008, 69.930],
  ["M9", 213.008, 75.930],
  ["M9", 213.008, 81.930],
  ["M9", 205.008, 69.930],
  ["M9", 205.008, 75.930],
  ["M9", 205.008, 81.930],
  ["M9", 213.008, 165.930],
  ["M9", 213.008, 171.930],
  ["M9", 213.008, 177.930],
  ["M9", 205.008, 165.930],
  ["M9", 205.008, 171.930],
  ["M9", 205.008, 177.930],
  ["M9", 261.008, 21.930],
  ["M9", 261.008, 27.930],
  ["M9", 261.008, 33.930],
  ["M9", 253.008, 21.930],
  ["M9", 253.008, 27.930],
  ["M9", 253.008, 33.930],
  ["M9", 261.008, 117.930],
  ["M9", 261.008, 123.930],
  ["M9", 261.008, 129.930],
  ["M9", 253.008, 117.930],
  ["M9", 253.008, 123.930],
  ["M9", 253.008, 129.930],
  ["M9", 261.008, 213.930],
  ["M9", 261.008, 219.930],
  ["M9", 261.008, 225.930],
  ["M9", 253.008, 213.930],
  ["M9", 253.008, 219.930],
  ["M9", 253.008, 225.930],
  ["M9", 309.008, 69.930],
  ["M9", 309.008, 75.930],
  ["M9", 309.008, 81.930],
  ["M9", 301.008, 69.930],
  ["M9", 301.008, 75.930],
  ["M9", 301.008, 81.930],
  ["M9", 309.008, 165.930],
  ["M9", 309.008, 171.930],
  ["M9", 309.008, 177.930],
  ["M9", 301.008, 165.930],
  ["M9", 301.008, 171.930],
  ["M9", 301.008, 177.930],
  ["M9", 357.008, 21.930],
  ["M9", 357.008, 27.930],
  ["M9", 357.008, 33.930],
  ["M9", 349.008, 21.930],
  ["M9", 349.008, 27.930],
  ["M9", 349.008, 33.930],
  ["M9", 357.008, 117.930],
  ["M9", 357.008, 123.930],
  ["M9", 357.008, 129.930],
  ["M9", 349.008, 117.930],
  ["M9", 349.008, 123.930],
  ["M9", 349.008, 129.930],
  ["M9", 357.008, 213.930],
  ["M9", 357.008, 219.930],
  ["M9", 357.008, 225.930],
  ["M9", 349.008, 213.930],
  ["M9", 349.008, 219.930],
  ["M9", 349.008, 225.930],
  ["M9", 405.008, 69.930],
  ["M9", 405.008, 75.930],
  ["M9", 405.008, 81.930],
  ["M9", 397.008, 69.930],
  ["M9", 397.008, 75.930],
  ["M9", 397.008, 81.930],
  ["M9", 405.008, 165.930],
  ["M9", 405.008, 171.930],
  ["M9", 405.008, 177.930],
  ["M9", 397.008, 165.930],
  ["M9", 397.008, 171.930],
  ["M9", 397.008, 177.930],
  ["M9", 453.008, 21.930],
  ["M9", 453.008, 27.930],
  ["M9", 453.008, 33.930],
  ["M9", 445.008, 21.930],
  ["M9", 445.008, 27.930],
  ["M9", 445.008, 33.930],
  ["M9", 453.008, 117.930],
  ["M9", 453.008, 123.930],
  ["M9", 453.008, 129.930],
  ["M9", 445.008, 117.930],
  ["M9", 445.008, 123.930],
  ["M9", 445.008, 129.930],
  ["M9", 453.008, 213.930],
  ["M9", 453.008, 219.930],
  ["M9", 453.008, 225.930],
  ["M9", 445.008, 213.930],
  ["M9", 445.008, 219.930],
  ["M9", 445.008, 225.930],
]
