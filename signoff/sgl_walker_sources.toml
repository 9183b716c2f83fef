# ==============================================================================
# sgl_walker_sources.toml Bump feed points of the top, generated
# ==============================================================================
# Written by scripts/bump_sources.tcl (make bump-sources) from the feed points
# that the top's power grid stage lists in build/sgl_walker/bumps.tsv.

[power.sources]
VDD = [
  ["M9", 19.990, 19.600],
  ["M9", 19.990, 25.000],
  ["M9", 19.990, 30.400],
  ["M9", 25.390, 19.600],
  ["M9", 25.390, 25.000],
  ["M9", 25.390, 30.400],
  ["M9", 30.790, 19.600],
  ["M9", 30.790, 25.000],
  ["M9", 30.790, 30.400],
  ["M9", 19.990, 119.600],
  ["M9", 19.990, 125.000],
  ["M9", 19.990, 130.400],
  ["M9", 25.390, 119.600],
  ["M9", 25.390, 125.000],
  ["M9", 25.390, 130.400],
  ["M9", 30.790, 119.600],
  ["M9", 30.790, 125.000],
  ["M9", 30.790, 130.400],
  ["M9", 19.990, 219.600],
  ["M9", 19.990, 225.000],
  ["M9", 19.990, 230.400],
  ["M9", 25.390, 219.600],
  ["M9", 25.390, 225.000],
  ["M9", 25.390, 230.400],
  ["M9", 30.790, 219.600],
  ["M9", 30.790, 225.000],
  ["M9", 30.790, 230.400],
  ["M9", 19.990, 319.600],
  ["M9", 19.990, 325.000],
  ["M9", 19.990, 330.400],
  ["M9", 25.390, 319.600],
  ["M9", 25.390, 325.000],
  ["M9", 25.390, 330.400],
  ["M9", 30.790, 319.600],
  ["M9", 30.790, 325.000],
  ["M9", 30.790, 330.400],
  ["M9", 19.990, 419.600],
  ["M9", 19.990, 425.000],
  ["M9", 19.990, 430.400],
  ["M9", 25.390, 419.600],
  ["M9", 25.390, 425.000],
  ["M9", 25.390, 430.400],
  ["M9", 30.790, 419.600],
  ["M9", 30.790, 425.000],
  ["M9", 30.790, 430.400],
  ["M9", 68.590, 69.600],
  ["M9", 68.590, 75.000],
  ["M9", 68.590, 80.400],
  ["M9", 73.990, 69.600],
  ["M9", 73.990, 75.000],
  ["M9", 73.990, 80.400],
  ["M9", 79.390, 69.600],
  ["M9", 79.390, 75.000],
  ["M9", 79.390, 80.400],
  ["M9", 68.590, 169.600],
  ["M9", 68.590, 175.000],
  ["M9", 68.590, 180.400],
  ["M9", 73.990, 169.600],
  ["M9", 73.990, 175.000],
  ["M9", 73.990, 180.400],
  ["M9", 79.390, 169.600],
  ["M9", 79.390, 175.000],
  ["M9", 79.390, 180.400],
  ["M9", 68.590, 269.600],
  ["M9", 68.590, 275.000],
  ["M9", 68.590, 280.400],
  ["M9", 73.990, 269.600],
  ["M9", 73.990, 275.000],
  ["M9", 73.990, 280.400],
  ["M9", 79.390, 269.600],
  ["M9", 79.390, 275.000],
  ["M9", 79.390, 280.400],
  ["M9", 68.590, 369.600],
  ["M9", 68.590, 375.000],
  ["M9", 68.590, 380.400],
  ["M9", 73.990, 369.600],
  ["M9", 73.990, 375.000],
  ["M9", 73.990, 380.400],
  ["M9", 79.390, 369.600],
  ["M9", 79.390, 375.000],
  ["M9", 79.390, 380.400],
  ["M9", 122.590, 19.600],
  ["M9", 122.590, 25.000],
  ["M9", 122.590, 30.400],
  ["M9", 127.990, 19.600],
  ["M9", 127.990, 25.000],
  ["M9", 127.990, 30.400],
  ["M9", 122.590, 119.600],
  ["M9", 122.590, 125.000],
  ["M9", 122.590, 130.400],
  ["M9", 127.990, 119.600],
  ["M9", 127.990, 125.000],
  ["M9", 127.990, 130.400],
  ["M9", 122.590, 219.600],
  ["M9", 122.590, 225.000],
  ["M9", 122.590, 230.400],
  ["M9", 127.990, 219.600],
  ["M9", 127.990, 225.000],
  ["M9", 127.990, 230.400],
  ["M9", 122.590, 319.600],
  ["M9", 122.590, 325.000],
  ["M9", 122.590, 330.400],
  ["M9", 127.990, 319.600],
  ["M9", 127.990, 325.000],
  ["M9", 127.990, 330.400],
  ["M9", 122.590, 419.600],
  ["M9", 122.590, 425.000],
  ["M9", 122.590, 430.400],
  ["M9", 127.990, 419.600],
  ["M9", 127.990, 425.000],
  ["M9", 127.990, 430.400],
  ["M9", 171.190, 69.600],
  ["M9", 171.190, 75.000],
  ["M9", 171.190, 80.400],
  ["M9", 176.590, 69.600],
  ["M9", 176.590, 75.000],
  ["M9", 176.590, 80.400],
  ["M9", 181.990, 69.600],
  ["M9", 181.990, 75.000],
  ["M9", 181.990, 80.400],
  ["M9", 171.190, 169.600],
  ["M9", 171.190, 175.000],
  ["M9", 171.190, 180.400],
  ["M9", 176.590, 169.600],
  ["M9", 176.590, 175.000],
  ["M9", 176.590, 180.400],
  ["M9", 181.990, 169.600],
  ["M9", 181.990, 175.000],
  ["M9", 181.990, 180.400],
  ["M9", 171.190, 269.600],
  ["M9", 171.190, 275.000],
  ["M9", 171.190, 280.400],
  ["M9", 176.590, 269.600],
  ["M9", 176.590, 275.000],
  ["M9", 176.590, 280.400],
  ["M9", 181.990, 269.600],
  ["M9", 181.990, 275.000],
  ["M9", 181.990, 280.400],
  ["M9", 171.190, 369.600],
  ["M9", 171.190, 375.000],
  ["M9", 171.190, 380.400],
  ["M9", 176.590, 369.600],
  ["M9", 176.590, 375.000],
  ["M9", 176.590, 380.400],
  ["M9", 181.990, 369.600],
  ["M9", 181.990, 375.000],
  ["M9", 181.990, 380.400],
  ["M9", 219.790, 19.600],
  ["M9", 219.790, 25.000],
  ["M9", 219.790, 30.400],
  ["M9", 225.190, 19.600],
  ["M9", 225.190, 25.000],
  ["M9", 225.190, 30.400],
  ["M9", 230.590, 19.600],
  ["M9", 230.590, 25.000],
  ["M9", 230.590, 30.400],
  ["M9", 219.790, 119.600],
  ["M9", 219.790, 125.000],
  ["M9", 219.790, 130.400],
  ["M9", 225.190, 119.600],
  ["M9", 225.190, 125.000],
  ["M9", 225.190, 130.400],
  ["M9", 230.590, 119.600],
  ["M9", 230.590, 125.000],
  ["M9", 230.590, 130.400],
  ["M9", 219.790, 219.600],
  ["M9", 219.790, 225.000],
  ["M9", 219.790, 230.400],
  ["M9", 225.190, 219.600],
  ["M9", 225.190, 225.000],
  ["M9", 225.190, 230.400],
  ["M9", 230.590, 219.600],
  ["M9", 230.590, 225.000],
  ["M9", 230.590, 230.400],
  ["M9", 219.790, 319.600],
  ["M9", 219.790, 325.000],
  ["M9", 219.790, 330.400],
  ["M9", 225.190, 319.600],
  ["M9", 225.190, 325.000],
  ["M9", 225.190, 330.400],
  ["M9", 230.590, 319.600],
  ["M9", 230.590, 325.000],
  ["M9", 230.590, 330.400],
  ["M9", 219.790, 419.600],
  ["M9", 219.790, 425.000],
  ["M9", 219.790, 430.400],
  ["M9", 225.190, 419.600],
  ["M9", 225.190, 425.000],
  ["M9", 225.190, 430.400],
  ["M9", 230.590, 419.600],
  ["M9", 230.590, 425.000],
  ["M9", 230.590, 430.400],
  ["M9", 268.390, 69.600],
  ["M9", 268.390, 75.000],
  ["M9", 268.390, 80.400],
  ["M9", 273.790, 69.600],
  ["M9", 273.790, 75.000],
  ["M9", 273.790, 80.400],
  ["M9", 279.190, 69.600],
  ["M9", 279.190, 75.000],
  ["M9", 279.190, 80.400],
  ["M9", 268.390, 169.600],
  ["M9", 268.390, 175.000],
  ["M9", 268.390, 180.400],
  ["M9", 273.790, 169.600],
  ["M9", 273.790, 175.000],
  ["M9", 273.790, 180.400],
  ["M9", 279.190, 169.600],
  ["M9", 279.190, 175.000],
  ["M9", 279.190, 180.400],
  ["M9", 268.390, 269.600],
  ["M9", 268.390, 275.000],
  ["M9", 268.390, 280.400],
  ["M9", 273.790, 269.600],
  ["M9", 273.790, 275.000],
  ["M9", 273.790, 280.400],
  ["M9", 279.190, 269.600],
  ["M9", 279.190, 275.000],
  ["M9", 279.190, 280.400],
  ["M9", 268.390, 369.600],
  ["M9", 268.390, 375.000],
  ["M9", 268.390, 380.400],
  ["M9", 273.790, 369.600],
  ["M9", 273.790, 375.000],
  ["M9", 273.790, 380.400],
  ["M9", 279.190, 369.600],
  ["M9", 279.190, 375.000],
  ["M9", 279.190, 380.400],
  ["M9", 322.390, 19.600],
  ["M9", 322.390, 25.000],
  ["M9", 322.390, 30.400],
  ["M9", 327.790, 19.600],
  ["M9", 327.790, 25.000],
  ["M9", 327.790, 30.400],
  ["M9", 322.390, 119.600],
  ["M9", 322.390, 125.000],
  ["M9", 322.390, 130.400],
  ["M9", 327.790, 119.600],
  ["M9", 327.790, 125.000],
  ["M9", 327.790, 130.400],
  ["M9", 322.390, 219.600],
  ["M9", 322.390, 225.000],
  ["M9", 322.390, 230.400],
  ["M9", 327.790, 219.600],
  ["M9", 327.790, 225.000],
  ["M9", 327.790, 230.400],
  ["M9", 322.390, 319.600],
  ["M9", 322.390, 325.000],
  ["M9", 322.390, 330.400],
  ["M9", 327.790, 319.600],
  ["M9", 327.790, 325.000],
  ["M9", 327.790, 330.400],
  ["M9", 322.390, 419.600],
  ["M9", 322.390, 425.000],
  ["M9", 322.390, 430.400],
  ["M9", 327.790, 419.600],
  ["M9", 327.790, 425.000],
  ["M9", 327.790, 430.400],
]
VSS = [
  ["M9", 22.690, 69.600],
  ["M9", 22.690, 75.000],
  ["M9", 22.690, 80.400],
  ["M9", 28.090, 69.600],
  ["M9", 28.090, 75.000],
  ["M9", 28.090, 80.400],
  ["M9", 22.690, 169.600],
  ["M9", 22.690, 175.000],
  ["M9", 22.690, 180.400],
  ["M9", 28.090, 169.600],
  ["M9", 28.090, 175.000],
  ["M9", 28.090, 180.400],
  ["M9", 22.690, 269.600],
  ["M9", 22.690, 275.000],
  ["M9", 22.690, 280.400],
  ["M9", 28.090, 269.600],
  ["M9", 28.090, 275.000],
  ["M9", 28.090, 280.400],
  ["M9", 22.690, 369.600],
  ["M9", 22.690, 375.000],
  ["M9", 22.690, 380.400],
  ["M9", 28.090, 369.600],
  ["M9", 28.090, 375.000],
  ["M9", 28.090, 380.400],
  ["M9", 71.290, 19.600],
  ["M9", 71.290, 25.000],
  ["M9", 71.290, 30.400],
  ["M9", 76.690, 19.600],
  ["M9", 76.690, 25.000],
  ["M9", 76.690, 30.400],
  ["M9", 82.090, 19.600],
  ["M9", 82.090, 25.000],
  ["M9", 82.090, 30.400],
  ["M9", 71.290, 119.600],
  ["M9", 71.290, 125.000],
  ["M9", 71.290, 130.400],
  ["M9", 76.690, 119.600],
  ["M9", 76.690, 125.000],
  ["M9", 76.690, 130.400],
  ["M9", 82.090, 119.600],
  ["M9", 82.090, 125.000],
  ["M9", 82.090, 130.400],
  ["M9", 71.290, 219.600],
  ["M9", 71.290, 225.000],
  ["M9", 71.290, 230.400],
  ["M9", 76.690, 219.600],
  ["M9", 76.690, 225.000],
  ["M9", 76.690, 230.400],
  ["M9", 82.090, 219.600],
  ["M9", 82.090, 225.000],
  ["M9", 82.090, 230.400],
  ["M9", 71.290, 319.600],
  ["M9", 71.290, 325.000],
  ["M9", 71.290, 330.400],
  ["M9", 76.690, 319.600],
  ["M9", 76.690, 325.000],
  ["M9", 76.690, 330.400],
  ["M9", 82.090, 319.600],
  ["M9", 82.090, 325.000],
  ["M9", 82.090, 330.400],
  ["M9", 71.290, 419.600],
  ["M9", 71.290, 425.000],
  ["M9", 71.290, 430.400],
  ["M9", 76.690, 419.600],
  ["M9", 76.690, 425.000],
  ["M9", 76.690, 430.400],
  ["M9", 82.090, 419.600],
  ["M9", 82.090, 425.000],
  ["M9", 82.090, 430.400],
  ["M9", 119.890, 69.600],
  ["M9", 119.890, 75.000],
  ["M9", 119.890, 80.400],
  ["M9", 125.290, 69.600],
  ["M9", 125.290, 75.000],
  ["M9", 125.290, 80.400],
  ["M9", 130.690, 69.600],
  ["M9", 130.690, 75.000],
  ["M9", 130.690, 80.400],
  ["M9", 119.890, 169.600],
  ["M9", 119.890, 175.000],
  ["M9", 119.890, 180.400],
  ["M9", 125.290, 169.600],
  ["M9", 125.290, 175.000],
  ["M9", 125.290, 180.400],
  ["M9", 130.690, 169.600],
  ["M9", 130.690, 175.000],
  ["M9", 130.690, 180.400],
  ["M9", 119.890, 269.600],
  ["M9", 119.890, 275.000],
  ["M9", 119.890, 280.400],
  ["M9", 125.290, 269.600],
  ["M9", 125.290, 275.000],
  ["M9", 125.290, 280.400],
  ["M9", 130.690, 269.600],
  ["M9", 130.690, 275.000],
  ["M9", 130.690, 280.400],
  ["M9", 119.890, 369.600],
  ["M9", 119.890, 375.000],
  ["M9", 119.890, 380.400],
  ["M9", 125.290, 369.600],
  ["M9", 125.290, 375.000],
  ["M9", 125.290, 380.400],
  ["M9", 130.690, 369.600],
  ["M9", 130.690, 375.000],
  ["M9", 130.690, 380.400],
  ["M9", 168.490, 19.600],
  ["M9", 168.490, 25.000],
  ["M9", 168.490, 30.400],
  ["M9", 173.890, 19.600],
  ["M9", 173.890, 25.000],
  ["M9", 173.890, 30.400],
  ["M9", 179.290, 19.600],
  ["M9", 179.290, 25.000],
  ["M9", 179.290, 30.400],
  ["M9", 168.490, 119.600],
  ["M9", 168.490, 125.000],
  ["M9", 168.490, 130.400],
  ["M9", 173.890, 119.600],
  ["M9", 173.890, 125.000],
  ["M9", 173.890, 130.400],
  ["M9", 179.290, 119.600],
  ["M9", 179.290, 125.000],
  ["M9", 179.290, 130.400],
  ["M9", 168.490, 219.600],
  ["M9", 168.490, 225.000],
  ["M9", 168.490, 230.400],
  ["M9", 173.890, 219.600],
  ["M9", 173.890, 225.000],
  ["M9", 173.890, 230.400],
  ["M9", 179.290, 219.600],
  ["M9", 179.290, 225.000],
  ["M9", 179.290, 230.400],
  ["M9", 168.490, 319.600],
  ["M9", 168.490, 325.000],
  ["M9", 168.490, 330.400],
  ["M9", 173.890, 319.600],
  ["M9", 173.890, 325.000],
  ["M9", 173.890, 330.400],
  ["M9", 179.290, 319.600],
  ["M9", 179.290, 325.000],
  ["M9", 179.290, 330.400],
  ["M9", 168.490, 419.600],
  ["M9", 168.490, 425.000],
  ["M9", 168.490, 430.400],
  ["M9", 173.890, 419.600],
  ["M9", 173.890, 425.000],
  ["M9", 173.890, 430.400],
  ["M9", 179.290, 419.600],
  ["M9", 179.290, 425.000],
  ["M9", 179.290, 430.400],
  ["M9", 222.490, 69.600],
  ["M9", 222.490, 75.000],
  ["M9", 222.490, 80.400],
  ["M9", 227.890, 69.600],
  ["M9", 227.890, 75.000],
  ["M9", 227.890, 80.400],
  ["M9", 222.490, 169.600],
  ["M9", 222.490, 175.000],
  ["M9", 222.490, 180.400],
  ["M9", 227.890, 169.600],
  ["M9", 227.890, 175.000],
  ["M9", 227.890, 180.400],
  ["M9", 222.490, 269.600],
  ["M9", 222.490, 275.000],
  ["M9", 222.490, 280.400],
  ["M9", 227.890, 269.600],
  ["M9", 227.890, 275.000],
  ["M9", 227.890, 280.400],
  ["M9", 222.490, 369.600],
  ["M9", 222.490, 375.000],
  ["M9", 222.490, 380.400],
  ["M9", 227.890, 369.600],
  ["M9", 227.890, 375.000],
  ["M9", 227.890, 380.400],
  ["M9", 271.090, 19.600],
  ["M9", 271.090, 25.000],
  ["M9", 271.090, 30.400],
  ["M9", 276.490, 19.600],
  ["M9", 276.490, 25.000],
  ["M9", 276.490, 30.400],
  ["M9", 281.890, 19.600],
  ["M9", 281.890, 25.000],
  ["M9", 281.890, 30.400],
  ["M9", 271.090, 119.600],
  ["M9", 271.090, 125.000],
  ["M9", 271.090, 130.400],
  ["M9", 276.490, 119.600],
  ["M9", 276.490, 125.000],
  ["M9", 276.490, 130.400],
  ["M9", 281.890, 119.600],
  ["M9", 281.890, 125.000],
  ["M9", 281.890, 130.400],
  ["M9", 271.090, 219.600],
  ["M9", 271.090, 225.000],
  ["M9", 271.090, 230.400],
  ["M9", 276.490, 219.600],
  ["M9", 276.490, 225.000],
  ["M9", 276.490, 230.400],
  ["M9", 281.890, 219.600],
  ["M9", 281.890, 225.000],
  ["M9", 281.890, 230.400],
  ["M9", 271.090, 319.600],
  ["M9", 271.090, 325.000],
  ["M9", 271.090, 330.400],
  ["M9", 276.490, 319.600],
  ["M9", 276.490, 325.000],
  ["M9", 276.490, 330.400],
  ["M9", 281.890, 319.600],
  ["M9", 281.890, 325.000],
  ["M9", 281.890, 330.400],
  ["M9", 271.090, 419.600],
  ["M9", 271.090, 425.000],
  ["M9", 271.090, 430.400],
  ["M9", 276.490, 419.600],
  ["M9", 276.490, 425.000],
  ["M9", 276.490, 430.400],
  ["M9", 281.890, 419.600],
  ["M9", 281.890, 425.000],
  ["M9", 281.890, 430.400],
  ["M9", 319.690, 69.600],
  ["M9", 319.690, 75.000],
  ["M9", 319.690, 80.400],
  ["M9", 325.090, 69.600],
  ["M9", 325.090, 75.000],
  ["M9", 325.090, 80.400],
  ["M9", 330.490, 69.600],
  ["M9", 330.490, 75.000],
  ["M9", 330.490, 80.400],
  ["M9", 319.690, 169.600],
  ["M9", 319.690, 175.000],
  ["M9", 319.690, 180.400],
  ["M9", 325.090, 169.600],
  ["M9", 325.090, 175.000],
  ["M9", 325.090, 180.400],
  ["M9", 330.490, 169.600],
  ["M9", 330.490, 175.000],
  ["M9", 330.490, 180.400],
  ["M9", 319.690, 269.600],
  ["M9", 319.690, 275.000],
  ["M9", 319.690, 280.400],
  ["M9", 325.090, 269.600],
  ["M9", 325.090, 275.000],
  ["M9", 325.090, 280.400],
  ["M9", 330.490, 269.600],
  ["M9", 330.490, 275.000],
  ["M9", 330.490, 280.400],
  ["M9", 319.690, 369.600],
  ["M9", 319.690, 375.000],
  ["M9", 319.690, 380.400],
  ["M9", 325.090, 369.600],
  ["M9", 325.090, 375.000],
  ["M9", 325.090, 380.400],
  ["M9", 330.490, 369.600],
  ["M9", 330.490, 375.000],
  ["M9", 330.490, 380.400],
]
