# -----------------------------------------------------------------------------
# seqx_portrait_bumps.toml : bump feed points, written by scripts/bump_sources.py
# -----------------------------------------------------------------------------

# 4 x 6 bumps on a 50 um pitch, the first 25 um from the lower-left
# die corner, VDD where column + row is even. 5 points on each of the bump's own
# M9 straps under its 16 um pad. Die 183.060 x 297.600 um.

[power]
sources.VDD = [
  ["M9", 17.450, 17.000],
  ["M9", 17.450, 21.000],
  ["M9", 17.450, 25.000],
  ["M9", 17.450, 29.000],
  ["M9", 17.450, 33.000],
  ["M9", 23.700, 17.000],
  ["M9", 23.700, 21.000],
  ["M9", 23.700, 25.000],
  ["M9", 23.700, 29.000],
  ["M9", 23.700, 33.000],
  ["M9", 29.950, 17.000],
  ["M9", 29.950, 21.000],
  ["M9", 29.950, 25.000],
  ["M9", 29.950, 29.000],
  ["M9", 29.950, 33.000],
  ["M9", 17.450, 117.000],
  ["M9", 17.450, 121.000],
  ["M9", 17.450, 125.000],
  ["M9", 17.450, 129.000],
  ["M9", 17.450, 133.000],
  ["M9", 23.700, 117.000],
  ["M9", 23.700, 121.000],
  ["M9", 23.700, 125.000],
  ["M9", 23.700, 129.000],
  ["M9", 23.700, 133.000],
  ["M9", 29.950, 117.000],
  ["M9", 29.950, 121.000],
  ["M9", 29.950, 125.000],
  ["M9", 29.950, 129.000],
  ["M9", 29.950, 133.000],
  ["M9", 17.450, 217.000],
  ["M9", 17.450, 221.000],
  ["M9", 17.450, 225.000],
  ["M9", 17.450, 229.000],
  ["M9", 17.450, 233.000],
  ["M9", 23.700, 217.000],
  ["M9", 23.700, 221.000],
  ["M9", 23.700, 225.000],
  ["M9", 23.700, 229.000],
  ["M9", 23.700, 233.000],
  ["M9", 29.950, 217.000],
  ["M9", 29.950, 221.000],
  ["M9", 29.950, 225.000],
  ["M9", 29.950, 229.000],
  ["M9", 29.950, 233.000],
  ["M9", 67.450, 67.000],
  ["M9", 67.450, 71.000],
  ["M9", 67.450, 75.000],
  ["M9", 67.450, 79.000],
  ["M9", 67.450, 83.000],
  ["M9", 73.700, 67.000],
  ["M9", 73.700, 71.000],
  ["M9", 73.700, 75.000],
  ["M9", 73.700, 79.000],
  ["M9", 73.700, 83.000],
  ["M9", 79.950, 67.000],
  ["M9", 79.950, 71.000],
  ["M9", 79.950, 75.000],
  ["M9", 79.950, 79.000],
  ["M9", 79.950, 83.000],
  ["M9", 67.450, 167.000],
  ["M9", 67.450, 171.000],
  ["M9", 67.450, 175.000],
  ["M9", 67.450, 179.000],
  ["M9", 67.450, 183.000],
  ["M9", 73.700, 167.000],
  ["M9", 73.700, 171.000],
  ["M9", 73.700, 175.000],
  ["M9", 73.700, 179.000],
  ["M9", 73.700, 183.000],
  ["M9", 79.950, 167.000],
  ["M9", 79.950, 171.000],
  ["M9", 79.950, 175.000],
  ["M9", 79.950, 179.000],
  ["M9", 79.950, 183.000],
  ["M9", 67.450, 267.000],
  ["M9", 67.450, 271.000],
  ["M9", 67.450, 275.000],
  ["M9", 67.450, 279.000],
  ["M9", 67.450, 283.000],
  ["M9", 73.700, 267.000],
  ["M9", 73.700, 271.000],
  ["M9", 73.700, 275.000],
  ["M9", 73.700, 279.000],
  ["M9", 73.700, 283.000],
  ["M9", 79.950, 267.000],
  ["M9", 79.950, 271.000],
  ["M9", 79.950, 275.000],
  ["M9", 79.950, 279.000],
  ["M9", 79.950, 283.000],
  ["M9", 117.450, 17.000],
  ["M9", 117.450, 21.000],
  ["M9", 117.450, 25.000],
  ["M9", 117.450, 29.000],
  ["M9", 117.450, 33.000],
  ["M9", 123.700, 17.000],
  ["M9", 123.700, 21.000],
  ["M9", 123.700, 25.000],
  ["M9", 123.700, 29.000],
  ["M9", 123.700, 33.000],
  ["M9", 129.950, 17.000],
  ["M9", 129.950, 21.000],
  ["M9", 129.950, 25.000],
  ["M9", 129.950, 29.000],
  ["M9", 129.950, 33.000],
  ["M9", 117.450, 117.000],
  ["M9", 117.450, 121.000],
  ["M9", 117.450, 125.000],
  ["M9", 117.450, 129.000],
  ["M9", 117.450, 133.000],
  ["M9", 123.700, 117.000],
  ["M9", 123.700, 121.000],
  ["M9", 123.700, 125.000],
  ["M9", 123.700, 129.000],
  ["M9", 123.700, 133.000],
  ["M9", 129.950, 117.000],
  ["M9", 129.950, 121.000],
  ["M9", 129.950, 125.000],
  ["M9", 129.950, 129.000],
  ["M9", 129.950, 133.000],
  ["M9", 117.450, 217.000],
  ["M9", 117.450, 221.000],
  ["M9", 117.450, 225.000],
  ["M9", 117.450, 229.000],
  ["M9", 117.450, 233.000],
  ["M9", 123.700, 217.000],
  ["M9", 123.700, 221.000],
  ["M9", 123.700, 225.000],
  ["M9", 123.700, 229.000],
  ["M9", 123.700, 233.000],
  ["M9", 129.950, 217.000],
  ["M9", 129.950, 221.000],
  ["M9", 129.950, 225.000],
  ["M9", 129.950, 229.000],
  ["M9", 129.950, 233.000],
  ["M9", 167.450, 67.000],
  ["M9", 167.450, 71.000],
  ["M9", 167.450, 75.000],
  ["M9", 167.450, 79.000],
  ["M9", 167.450, 83.000],
  ["M9", 173.700, 67.000],
  ["M9", 173.700, 71.000],
  ["M9", 173.700, 75.000],
  ["M9", 173.700, 79.000],
  ["M9", 173.700, 83.000],
  ["M9", 179.950, 67.000],
  ["M9", 179.950, 71.000],
  ["M9", 179.950, 75.000],
  ["M9", 179.950, 79.000],
  ["M9", 179.950, 83.000],
  ["M9", 167.450, 167.000],
  ["M9", 167.450, 171.000],
  ["M9", 167.450, 175.000],
  ["M9", 167.450, 179.000],
  ["M9", 167.450, 183.000],
  ["M9", 173.700, 167.000],
  ["M9", 173.700, 171.000],
  ["M9", 173.700, 175.000],
  ["M9", 173.700, 179.000],
  ["M9", 173.700, 183.000],
  ["M9", 179.950, 167.000],
  ["M9", 179.950, 171.000],
  ["M9", 179.950, 175.000],
  ["M9", 179.950, 179.000],
  ["M9", 179.950, 183.000],
  ["M9", 167.450, 267.000],
  ["M9", 167.450, 271.000],
  ["M9", 167.450, 275.000],
  ["M9", 167.450, 279.000],
  ["M9", 167.450, 283.000],
  ["M9", 173.700, 267.000],
  ["M9", 173.700, 271.000],
  ["M9", 173.700, 275.000],
  ["M9", 173.700, 279.000],
  ["M9", 173.700, 283.000],
  ["M9", 179.950, 267.000],
  ["M9", 179.950, 271.000],
  ["M9", 179.950, 275.000],
  ["M9", 179.950, 279.000],
  ["M9", 179.950, 283.000],
]
sources.VSS = [
  ["M9", 20.050, 67.000],
  ["M9", 20.050, 71.000],
  ["M9", 20.050, 75.000],
  ["M9", 20.050, 79.000],
  ["M9", 20.050, 83.000],
  ["M9", 26.300, 67.000],
  ["M9", 26.300, 71.000],
  ["M9", 26.300, 75.000],
  ["M9", 26.300, 79.000],
  ["M9", 26.300, 83.000],
  ["M9", 32.550, 67.000],
  ["M9", 32.550, 71.000],
  ["M9", 32.550, 75.000],
  ["M9", 32.550, 79.000],
  ["M9", 32.550, 83.000],
  ["M9", 20.050, 167.000],
  ["M9", 20.050, 171.000],
  ["M9", 20.050, 175.000],
  ["M9", 20.050, 179.000],
  ["M9", 20.050, 183.000],
  ["M9", 26.300, 167.000],
  ["M9", 26.300, 171.000],
  ["M9", 26.300, 175.000],
  ["M9", 26.300, 179.000],
  ["M9", 26.300, 183.000],
  ["M9", 32.550, 167.000],
  ["M9", 32.550, 171.000],
  ["M9", 32.550, 175.000],
  ["M9", 32.550, 179.000],
  ["M9", 32.550, 183.000],
  ["M9", 20.050, 267.000],
  ["M9", 20.050, 271.000],
  ["M9", 20.050, 275.000],
  ["M9", 20.050, 279.000],
  ["M9", 20.050, 283.000],
  ["M9", 26.300, 267.000],
  ["M9", 26.300, 271.000],
  ["M9", 26.300, 275.000],
  ["M9", 26.300, 279.000],
  ["M9", 26.300, 283.000],
  ["M9", 32.550, 267.000],
  ["M9", 32.550, 271.000],
  ["M9", 32.550, 275.000],
  ["M9", 32.550, 279.000],
  ["M9", 32.550, 283.000],
  ["M9", 70.050, 17.000],
  ["M9", 70.050, 21.000],
  ["M9", 70.050, 25.000],
  ["M9", 70.050, 29.000],
  ["M9", 70.050, 33.000],
  ["M9", 76.300, 17.000],
  ["M9", 76.300, 21.000],
  ["M9", 76.300, 25.000],
  ["M9", 76.300, 29.000],
  ["M9", 76.300, 33.000],
  ["M9", 82.550, 17.000],
  ["M9", 82.550, 21.000],
  ["M9", 82.550, 25.000],
  ["M9", 82.550, 29.000],
  ["M9", 82.550, 33.000],
  ["M9", 70.050, 117.000],
  ["M9", 70.050, 121.000],
  ["M9", 70.050, 125.000],
  ["M9", 70.050, 129.000],
  ["M9", 70.050, 133.000],
  ["M9", 76.300, 117.000],
  ["M9", 76.300, 121.000],
  ["M9", 76.300, 125.000],
  ["M9", 76.300, 129.000],
  ["M9", 76.300, 133.000],
  ["M9", 82.550, 117.000],
  ["M9", 82.550, 121.000],
  ["M9", 82.550, 125.000],
  ["M9", 82.550, 129.000],
  ["M9", 82.550, 133.000],
  ["M9", 70.050, 217.000],
  ["M9", 70.050, 221.000],
  ["M9", 70.050, 225.000],
  ["M9", 70.050, 229.000],
  ["M9", 70.050, 233.000],
  ["M9", 76.300, 217.000],
  ["M9", 76.300, 221.000],
  ["M9", 76.300, 225.000],
  ["M9", 76.300, 229.000],
  ["M9", 76.300, 233.000],
  ["M9", 82.550, 217.000],
  ["M9", 82.550, 221.000],
  ["M9", 82.550, 225.000],
  ["M9", 82.550, 229.000],
  ["M9", 82.550, 233.000],
  ["M9", 120.050, 67.000],
  ["M9", 120.050, 71.000],
  ["M9", 120.050, 75.000],
  ["M9", 120.050, 79.000],
  ["M9", 120.050, 83.000],
  ["M9", 126.300, 67.000],
  ["M9", 126.300, 71.000],
  ["M9", 126.300, 75.000],
  ["M9", 126.300, 79.000],
  ["M9", 126.300, 83.000],
  ["M9", 132.550, 67.000],
  ["M9", 132.550, 71.000],
  ["M9", 132.550, 75.000],
  ["M9", 132.550, 79.000],
  ["M9", 132.550, 83.000],
  ["M9", 120.050, 167.000],
  ["M9", 120.050, 171.000],
  ["M9", 120.050, 175.000],
  ["M9", 120.050, 179.000],
  ["M9", 120.050, 183.000],
  ["M9", 126.300, 167.000],
  ["M9", 126.300, 171.000],
  ["M9", 126.300, 175.000],
  ["M9", 126.300, 179.000],
  ["M9", 126.300, 183.000],
  ["M9", 132.550, 167.000],
  ["M9", 132.550, 171.000],
  ["M9", 132.550, 175.000],
  ["M9", 132.550, 179.000],
  ["M9", 132.550, 183.000],
  ["M9", 120.050, 267.000],
  ["M9", 120.050, 271.000],
  ["M9", 120.050, 275.000],
  ["M9", 120.050, 279.000],
  ["M9", 120.050, 283.000],
  ["M9", 126.300, 267.000],
  ["M9", 126.300, 271.000],
  ["M9", 126.300, 275.000],
  ["M9", 126.300, 279.000],
  ["M9", 126.300, 283.000],
  ["M9", 132.550, 267.000],
  ["M9", 132.550, 271.000],
  ["M9", 132.550, 275.000],
  ["M9", 132.550, 279.000],
  ["M9", 132.550, 283.000],
  ["M9", 170.050, 17.000],
  ["M9", 170.050, 21.000],
  ["M9", 170.050, 25.000],
  ["M9", 170.050, 29.000],
  ["M9", 170.050, 33.000],
  ["M9", 176.300, 17.000],
  ["M9", 176.300, 21.000],
  ["M9", 176.300, 25.000],
  ["M9", 176.300, 29.000],
  ["M9", 176.300, 33.000],
  ["M9", 170.050, 117.000],
  ["M9", 170.050, 121.000],
  ["M9", 170.050, 125.000],
  ["M9", 170.050, 129.000],
  ["M9", 170.050, 133.000],
  ["M9", 176.300, 117.000],
  ["M9", 176.300, 121.000],
  ["M9", 176.300, 125.000],
  ["M9", 176.300, 129.000],
  ["M9", 176.300, 133.000],
  ["M9", 170.050, 217.000],
  ["M9", 170.050, 221.000],
  ["M9", 170.050, 225.000],
  ["M9", 170.050, 229.000],
  ["M9", 170.050, 233.000],
  ["M9", 176.300, 217.000],
  ["M9", 176.300, 221.000],
  ["M9", 176.300, 225.000],
  ["M9", 176.300, 229.000],
  ["M9", 176.300, 233.000],
]
