# ==============================================================================
# sgl_walker_sources.toml Bump feed points of the top, generated
# ==============================================================================
# Written by scripts/bump_sources.tcl (make bump-sources) from the feed points
# that the top's power grid stage lists in build/sgl_walker/bumps.tsv.

[power.sources]
VDD = [
  ["M9", 22.790, 19.600],
  ["M9", 22.790, 25.000],
  ["M9", 22.790, 30.400],
  ["M9", 28.990, 19.600],
  ["M9", 28.990, 25.000],
  ["M9", 28.990, 30.400],
  ["M9", 22.790, 119.600],
  ["M9", 22.790, 125.000],
  ["M9", 22.790, 130.400],
  ["M9", 28.990, 119.600],
  ["M9", 28.990, 125.000],
  ["M9", 28.990, 130.400],
  ["M9", 22.790, 219.600],
  ["M9", 22.790, 225.000],
  ["M9", 22.790, 230.400],
  ["M9", 28.990, 219.600],
  ["M9", 28.990, 225.000],
  ["M9", 28.990, 230.400],
  ["M9", 22.790, 319.600],
  ["M9", 22.790, 325.000],
  ["M9", 22.790, 330.400],
  ["M9", 28.990, 319.600],
  ["M9", 28.990, 325.000],
  ["M9", 28.990, 330.400],
  ["M9", 22.790, 419.600],
  ["M9", 22.790, 425.000],
  ["M9", 22.790, 430.400],
  ["M9", 28.990, 419.600],
  ["M9", 28.990, 425.000],
  ["M9", 28.990, 430.400],
  ["M9", 72.390, 69.600],
  ["M9", 72.390, 75.000],
  ["M9", 72.390, 80.400],
  ["M9", 78.590, 69.600],
  ["M9", 78.590, 75.000],
  ["M9", 78.590, 80.400],
  ["M9", 72.390, 169.600],
  ["M9", 72.390, 175.000],
  ["M9", 72.390, 180.400],
  ["M9", 78.590, 169.600],
  ["M9", 78.590, 175.000],
  ["M9", 78.590, 180.400],
  ["M9", 72.390, 269.600],
  ["M9", 72.390, 275.000],
  ["M9", 72.390, 280.400],
  ["M9", 78.590, 269.600],
  ["M9", 78.590, 275.000],
  ["M9", 78.590, 280.400],
  ["M9", 72.390, 369.600],
  ["M9", 72.390, 375.000],
  ["M9", 72.390, 380.400],
  ["M9", 78.590, 369.600],
  ["M9", 78.590, 375.000],
  ["M9", 78.590, 380.400],
  ["M9", 72.390, 469.600],
  ["M9", 72.390, 475.000],
  ["M9", 72.390, 480.400],
  ["M9", 78.590, 469.600],
  ["M9", 78.590, 475.000],
  ["M9", 78.590, 480.400],
  ["M9", 121.990, 19.600],
  ["M9", 121.990, 25.000],
  ["M9", 121.990, 30.400],
  ["M9", 128.190, 19.600],
  ["M9", 128.190, 25.000],
  ["M9", 128.190, 30.400],
  ["M9", 121.990, 119.600],
  ["M9", 121.990, 125.000],
  ["M9", 121.990, 130.400],
  ["M9", 128.190, 119.600],
  ["M9", 128.190, 125.000],
  ["M9", 128.190, 130.400],
  ["M9", 121.990, 219.600],
  ["M9", 121.990, 225.000],
  ["M9", 121.990, 230.400],
  ["M9", 128.190, 219.600],
  ["M9", 128.190, 225.000],
  ["M9", 128.190, 230.400],
  ["M9", 121.990, 319.600],
  ["M9", 121.990, 325.000],
  ["M9", 121.990, 330.400],
  ["M9", 128.190, 319.600],
  ["M9", 128.190, 325.000],
  ["M9", 128.190, 330.400],
  ["M9", 121.990, 419.600],
  ["M9", 121.990, 425.000],
  ["M9", 121.990, 430.400],
  ["M9", 128.190, 419.600],
  ["M9", 128.190, 425.000],
  ["M9", 128.190, 430.400],
  ["M9", 171.590, 69.600],
  ["M9", 171.590, 75.000],
  ["M9", 171.590, 80.400],
  ["M9", 177.790, 69.600],
  ["M9", 177.790, 75.000],
  ["M9", 177.790, 80.400],
  ["M9", 171.590, 169.600],
  ["M9", 171.590, 175.000],
  ["M9", 171.590, 180.400],
  ["M9", 177.790, 169.600],
  ["M9", 177.790, 175.000],
  ["M9", 177.790, 180.400],
  ["M9", 171.590, 269.600],
  ["M9", 171.590, 275.000],
  ["M9", 171.590, 280.400],
  ["M9", 177.790, 269.600],
  ["M9", 177.790, 275.000],
  ["M9", 177.790, 280.400],
  ["M9", 171.590, 369.600],
  ["M9", 171.590, 375.000],
  ["M9", 171.590, 380.400],
  ["M9", 177.790, 369.600],
  ["M9", 177.790, 375.000],
  ["M9", 177.790, 380.400],
  ["M9", 171.590, 469.600],
  ["M9", 171.590, 475.000],
  ["M9", 171.590, 480.400],
  ["M9", 177.790, 469.600],
  ["M9", 177.790, 475.000],
  ["M9", 177.790, 480.400],
  ["M9", 221.190, 19.600],
  ["M9", 221.190, 25.000],
  ["M9", 221.190, 30.400],
  ["M9", 227.390, 19.600],
  ["M9", 227.390, 25.000],
  ["M9", 227.390, 30.400],
  ["M9", 221.190, 119.600],
  ["M9", 221.190, 125.000],
  ["M9", 221.190, 130.400],
  ["M9", 227.390, 119.600],
  ["M9", 227.390, 125.000],
  ["M9", 227.390, 130.400],
  ["M9", 221.190, 219.600],
  ["M9", 221.190, 225.000],
  ["M9", 221.190, 230.400],
  ["M9", 227.390, 219.600],
  ["M9", 227.390, 225.000],
  ["M9", 227.390, 230.400],
  ["M9", 221.190, 319.600],
  ["M9", 221.190, 325.000],
  ["M9", 221.190, 330.400],
  ["M9", 227.390, 319.600],
  ["M9", 227.390, 325.000],
  ["M9", 227.390, 330.400],
  ["M9", 221.190, 419.600],
  ["M9", 221.190, 425.000],
  ["M9", 221.190, 430.400],
  ["M9", 227.390, 419.600],
  ["M9", 227.390, 425.000],
  ["M9", 227.390, 430.400],
  ["M9", 270.790, 69.600],
  ["M9", 270.790, 75.000],
  ["M9", 270.790, 80.400],
  ["M9", 276.990, 69.600],
  ["M9", 276.990, 75.000],
  ["M9", 276.990, 80.400],
  ["M9", 270.790, 169.600],
  ["M9", 270.790, 175.000],
  ["M9", 270.790, 180.400],
  ["M9", 276.990, 169.600],
  ["M9", 276.990, 175.000],
  ["M9", 276.990, 180.400],
  ["M9", 270.790, 269.600],
  ["M9", 270.790, 275.000],
  ["M9", 270.790, 280.400],
  ["M9", 276.990, 269.600],
  ["M9", 276.990, 275.000],
  ["M9", 276.990, 280.400],
  ["M9", 270.790, 369.600],
  ["M9", 270.790, 375.000],
  ["M9", 270.790, 380.400],
  ["M9", 276.990, 369.600],
  ["M9", 276.990, 375.000],
  ["M9", 276.990, 380.400],
  ["M9", 270.790, 469.600],
  ["M9", 270.790, 475.000],
  ["M9", 270.790, 480.400],
  ["M9", 276.990, 469.600],
  ["M9", 276.990, 475.000],
  ["M9", 276.990, 480.400],
  ["M9", 320.390, 19.600],
  ["M9", 320.390, 25.000],
  ["M9", 320.390, 30.400],
  ["M9", 326.590, 19.600],
  ["M9", 326.590, 25.000],
  ["M9", 326.590, 30.400],
  ["M9", 320.390, 119.600],
  ["M9", 320.390, 125.000],
  ["M9", 320.390, 130.400],
  ["M9", 326.590, 119.600],
  ["M9", 326.590, 125.000],
  ["M9", 326.590, 130.400],
  ["M9", 320.390, 219.600],
  ["M9", 320.390, 225.000],
  ["M9", 320.390, 230.400],
  ["M9", 326.590, 219.600],
  ["M9", 326.590, 225.000],
  ["M9", 326.590, 230.400],
  ["M9", 320.390, 319.600],
  ["M9", 320.390, 325.000],
  ["M9", 320.390, 330.400],
  ["M9", 326.590, 319.600],
  ["M9", 326.590, 325.000],
  ["M9", 326.590, 330.400],
  ["M9", 320.390, 419.600],
  ["M9", 320.390, 425.000],
  ["M9", 320.390, 430.400],
  ["M9", 326.590, 419.600],
  ["M9", 326.590, 425.000],
  ["M9", 326.590, 430.400],
]
VSS = [
  ["M9", 19.690, 69.600],
  ["M9", 19.690, 75.000],
  ["M9", 19.690, 80.400],
  ["M9", 25.890, 69.600],
  ["M9", 25.890, 75.000],
  ["M9", 25.890, 80.400],
  ["M9", 19.690, 169.600],
  ["M9", 19.690, 175.000],
  ["M9", 19.690, 180.400],
  ["M9", 25.890, 169.600],
  ["M9", 25.890, 175.000],
  ["M9", 25.890, 180.400],
  ["M9", 19.690, 269.600],
  ["M9", 19.690, 275.000],
  ["M9", 19.690, 280.400],
  ["M9", 25.890, 269.600],
  ["M9", 25.890, 275.000],
  ["M9", 25.890, 280.400],
  ["M9", 19.690, 369.600],
  ["M9", 19.690, 375.000],
  ["M9", 19.690, 380.400],
  ["M9", 25.890, 369.600],
  ["M9", 25.890, 375.000],
  ["M9", 25.890, 380.400],
  ["M9", 19.690, 469.600],
  ["M9", 19.690, 475.000],
  ["M9", 19.690, 480.400],
  ["M9", 25.890, 469.600],
  ["M9", 25.890, 475.000],
  ["M9", 25.890, 480.400],
  ["M9", 69.290, 19.600],
  ["M9", 69.290, 25.000],
  ["M9", 69.290, 30.400],
  ["M9", 75.490, 19.600],
  ["M9", 75.490, 25.000],
  ["M9", 75.490, 30.400],
  ["M9", 81.690, 19.600],
  ["M9", 81.690, 25.000],
  ["M9", 81.690, 30.400],
  ["M9", 69.290, 119.600],
  ["M9", 69.290, 125.000],
  ["M9", 69.290, 130.400],
  ["M9", 75.490, 119.600],
  ["M9", 75.490, 125.000],
  ["M9", 75.490, 130.400],
  ["M9", 81.690, 119.600],
  ["M9", 81.690, 125.000],
  ["M9", 81.690, 130.400],
  ["M9", 69.290, 219.600],
  ["M9", 69.290, 225.000],
  ["M9", 69.290, 230.400],
  ["M9", 75.490, 219.600],
  ["M9", 75.490, 225.000],
  ["M9", 75.490, 230.400],
  ["M9", 81.690, 219.600],
  ["M9", 81.690, 225.000],
  ["M9", 81.690, 230.400],
  ["M9", 69.290, 319.600],
  ["M9", 69.290, 325.000],
  ["M9", 69.290, 330.400],
  ["M9", 75.490, 319.600],
  ["M9", 75.490, 325.000],
  ["M9", 75.490, 330.400],
  ["M9", 81.690, 319.600],
  ["M9", 81.690, 325.000],
  ["M9", 81.690, 330.400],
  ["M9", 69.290, 419.600],
  ["M9", 69.290, 425.000],
  ["M9", 69.290, 430.400],
  ["M9", 75.490, 419.600],
  ["M9", 75.490, 425.000],
  ["M9", 75.490, 430.400],
  ["M9", 81.690, 419.600],
  ["M9", 81.690, 425.000],
  ["M9", 81.690, 430.400],
  ["M9", 118.890, 69.600],
  ["M9", 118.890, 75.000],
  ["M9", 118.890, 80.400],
  ["M9", 125.090, 69.600],
  ["M9", 125.090, 75.000],
  ["M9", 125.090, 80.400],
  ["M9", 131.290, 69.600],
  ["M9", 131.290, 75.000],
  ["M9", 131.290, 80.400],
  ["M9", 118.890, 169.600],
  ["M9", 118.890, 175.000],
  ["M9", 118.890, 180.400],
  ["M9", 125.090, 169.600],
  ["M9", 125.090, 175.000],
  ["M9", 125.090, 180.400],
  ["M9", 131.290, 169.600],
  ["M9", 131.290, 175.000],
  ["M9", 131.290, 180.400],
  ["M9", 118.890, 269.600],
  ["M9", 118.890, 275.000],
  ["M9", 118.890, 280.400],
  ["M9", 125.090, 269.600],
  ["M9", 125.090, 275.000],
  ["M9", 125.090, 280.400],
  ["M9", 131.290, 269.600],
  ["M9", 131.290, 275.000],
  ["M9", 131.290, 280.400],
  ["M9", 118.890, 369.600],
  ["M9", 118.890, 375.000],
  ["M9", 118.890, 380.400],
  ["M9", 125.090, 369.600],
  ["M9", 125.090, 375.000],
  ["M9", 125.090, 380.400],
  ["M9", 131.290, 369.600],
  ["M9", 131.290, 375.000],
  ["M9", 131.290, 380.400],
  ["M9", 118.890, 469.600],
  ["M9", 118.890, 475.000],
  ["M9", 118.890, 480.400],
  ["M9", 125.090, 469.600],
  ["M9", 125.090, 475.000],
  ["M9", 125.090, 480.400],
  ["M9", 131.290, 469.600],
  ["M9", 131.290, 475.000],
  ["M9", 131.290, 480.400],
  ["M9", 168.490, 19.600],
  ["M9", 168.490, 25.000],
  ["M9", 168.490, 30.400],
  ["M9", 174.690, 19.600],
  ["M9", 174.690, 25.000],
  ["M9", 174.690, 30.400],
  ["M9", 180.890, 19.600],
  ["M9", 180.890, 25.000],
  ["M9", 180.890, 30.400],
  ["M9", 168.490, 119.600],
  ["M9", 168.490, 125.000],
  ["M9", 168.490, 130.400],
  ["M9", 174.690, 119.600],
  ["M9", 174.690, 125.000],
  ["M9", 174.690, 130.400],
  ["M9", 180.890, 119.600],
  ["M9", 180.890, 125.000],
  ["M9", 180.890, 130.400],
  ["M9", 168.490, 219.600],
  ["M9", 168.490, 225.000],
  ["M9", 168.490, 230.400],
  ["M9", 174.690, 219.600],
  ["M9", 174.690, 225.000],
  ["M9", 174.690, 230.400],
  ["M9", 180.890, 219.600],
  ["M9", 180.890, 225.000],
  ["M9", 180.890, 230.400],
  ["M9", 168.490, 319.600],
  ["M9", 168.490, 325.000],
  ["M9", 168.490, 330.400],
  ["M9", 174.690, 319.600],
  ["M9", 174.690, 325.000],
  ["M9", 174.690, 330.400],
  ["M9", 180.890, 319.600],
  ["M9", 180.890, 325.000],
  ["M9", 180.890, 330.400],
  ["M9", 168.490, 419.600],
  ["M9", 168.490, 425.000],
  ["M9", 168.490, 430.400],
  ["M9", 174.690, 419.600],
  ["M9", 174.690, 425.000],
  ["M9", 174.690, 430.400],
  ["M9", 180.890, 419.600],
  ["M9", 180.890, 425.000],
  ["M9", 180.890, 430.400],
  ["M9", 218.090, 69.600],
  ["M9", 218.090, 75.000],
  ["M9", 218.090, 80.400],
  ["M9", 224.290, 69.600],
  ["M9", 224.290, 75.000],
  ["M9", 224.290, 80.400],
  ["M9", 230.490, 69.600],
  ["M9", 230.490, 75.000],
  ["M9", 230.490, 80.400],
  ["M9", 218.090, 169.600],
  ["M9", 218.090, 175.000],
  ["M9", 218.090, 180.400],
  ["M9", 224.290, 169.600],
  ["M9", 224.290, 175.000],
  ["M9", 224.290, 180.400],
  ["M9", 230.490, 169.600],
  ["M9", 230.490, 175.000],
  ["M9", 230.490, 180.400],
  ["M9", 218.090, 269.600],
  ["M9", 218.090, 275.000],
  ["M9", 218.090, 280.400],
  ["M9", 224.290, 269.600],
  ["M9", 224.290, 275.000],
  ["M9", 224.290, 280.400],
  ["M9", 230.490, 269.600],
  ["M9", 230.490, 275.000],
  ["M9", 230.490, 280.400],
  ["M9", 218.090, 369.600],
  ["M9", 218.090, 375.000],
  ["M9", 218.090, 380.400],
  ["M9", 224.290, 369.600],
  ["M9", 224.290, 375.000],
  ["M9", 224.290, 380.400],
  ["M9", 230.490, 369.600],
  ["M9", 230.490, 375.000],
  ["M9", 230.490, 380.400],
  ["M9", 218.090, 469.600],
  ["M9", 218.090, 475.000],
  ["M9", 218.090, 480.400],
  ["M9", 224.290, 469.600],
  ["M9", 224.290, 475.000],
  ["M9", 224.290, 480.400],
  ["M9", 230.490, 469.600],
  ["M9", 230.490, 475.000],
  ["M9", 230.490, 480.400],
  ["M9", 273.890, 19.600],
  ["M9", 273.890, 25.000],
  ["M9", 273.890, 30.400],
  ["M9", 280.090, 19.600],
  ["M9", 280.090, 25.000],
  ["M9", 280.090, 30.400],
  ["M9", 273.890, 119.600],
  ["M9", 273.890, 125.000],
  ["M9", 273.890, 130.400],
  ["M9", 280.090, 119.600],
  ["M9", 280.090, 125.000],
  ["M9", 280.090, 130.400],
  ["M9", 273.890, 219.600],
  ["M9", 273.890, 225.000],
  ["M9", 273.890, 230.400],
  ["M9", 280.090, 219.600],
  ["M9", 280.090, 225.000],
  ["M9", 280.090, 230.400],
  ["M9", 273.890, 319.600],
  ["M9", 273.890, 325.000],
  ["M9", 273.890, 330.400],
  ["M9", 280.090, 319.600],
  ["M9", 280.090, 325.000],
  ["M9", 280.090, 330.400],
  ["M9", 273.890, 419.600],
  ["M9", 273.890, 425.000],
  ["M9", 273.890, 430.400],
  ["M9", 280.090, 419.600],
  ["M9", 280.090, 425.000],
  ["M9", 280.090, 430.400],
  ["M9", 323.490, 69.600],
  ["M9", 323.490, 75.000],
  ["M9", 323.490, 80.400],
  ["M9", 329.690, 69.600],
  ["M9", 329.690, 75.000],
  ["M9", 329.690, 80.400],
  ["M9", 323.490, 169.600],
  ["M9", 323.490, 175.000],
  ["M9", 323.490, 180.400],
  ["M9", 329.690, 169.600],
  ["M9", 329.690, 175.000],
  ["M9", 329.690, 180.400],
  ["M9", 323.490, 269.600],
  ["M9", 323.490, 275.000],
  ["M9", 323.490, 280.400],
  ["M9", 329.690, 269.600],
  ["M9", 329.690, 275.000],
  ["M9", 329.690, 280.400],
  ["M9", 323.490, 369.600],
  ["M9", 323.490, 375.000],
  ["M9", 323.490, 380.400],
  ["M9", 329.690, 369.600],
  ["M9", 329.690, 375.000],
  ["M9", 329.690, 380.400],
  ["M9", 323.490, 469.600],
  ["M9", 323.490, 475.000],
  ["M9", 323.490, 480.400],
  ["M9", 329.690, 469.600],
  ["M9", 329.690, 475.000],
  ["M9", 329.690, 480.400],
]
