# ----------------------------------------------------------------------------
# orf.bumps.toml  Bump feed points of the top, generated
# ----------------------------------------------------------------------------

# Written by scripts/bump_sources.py from the top's routed DEF: a
# 30 um checkerboard of 16 um pads, 45 on VDD and
# 45 on VSS, fed at 3 points on each M9 strap under a pad.

[power]
sources.VDD = [
  ["M9", 29.600, 4.042],
  ["M9", 29.600, 9.375],
  ["M9", 29.600, 14.708],
  ["M9", 23.200, 4.042],
  ["M9", 23.200, 9.375],
  ["M9", 23.200, 14.708],
  ["M9", 87.200, 4.042],
  ["M9", 87.200, 9.375],
  ["M9", 87.200, 14.708],
  ["M9", 80.800, 4.042],
  ["M9", 80.800, 9.375],
  ["M9", 80.800, 14.708],
  ["M9", 151.200, 4.042],
  ["M9", 151.200, 9.375],
  ["M9", 151.200, 14.708],
  ["M9", 144.800, 4.042],
  ["M9", 144.800, 9.375],
  ["M9", 144.800, 14.708],
  ["M9", 138.400, 4.042],
  ["M9", 138.400, 9.375],
  ["M9", 138.400, 14.708],
  ["M9", 208.800, 4.042],
  ["M9", 208.800, 9.375],
  ["M9", 208.800, 14.708],
  ["M9", 202.400, 4.042],
  ["M9", 202.400, 9.375],
  ["M9", 202.400, 14.708],
  ["M9", 266.400, 4.042],
  ["M9", 266.400, 9.375],
  ["M9", 266.400, 14.708],
  ["M9", 260.000, 4.042],
  ["M9", 260.000, 9.375],
  ["M9", 260.000, 14.708],
  ["M9", 330.400, 4.042],
  ["M9", 330.400, 9.375],
  ["M9", 330.400, 14.708],
  ["M9", 324.000, 4.042],
  ["M9", 324.000, 9.375],
  ["M9", 324.000, 14.708],
  ["M9", 388.000, 4.042],
  ["M9", 388.000, 9.375],
  ["M9", 388.000, 14.708],
  ["M9", 381.600, 4.042],
  ["M9", 381.600, 9.375],
  ["M9", 381.600, 14.708],
  ["M9", 452.000, 4.042],
  ["M9", 452.000, 9.375],
  ["M9", 452.000, 14.708],
  ["M9", 445.600, 4.042],
  ["M9", 445.600, 9.375],
  ["M9", 445.600, 14.708],
  ["M9", 439.200, 4.042],
  ["M9", 439.200, 9.375],
  ["M9", 439.200, 14.708],
  ["M9", 61.600, 34.042],
  ["M9", 61.600, 39.375],
  ["M9", 61.600, 44.708],
  ["M9", 55.200, 34.042],
  ["M9", 55.200, 39.375],
  ["M9", 55.200, 44.708],
  ["M9", 48.800, 34.042],
  ["M9", 48.800, 39.375],
  ["M9", 48.800, 44.708],
  ["M9", 119.200, 34.042],
  ["M9", 119.200, 39.375],
  ["M9", 119.200, 44.708],
  ["M9", 112.800, 34.042],
  ["M9", 112.800, 39.375],
  ["M9", 112.800, 44.708],
  ["M9", 176.800, 34.042],
  ["M9", 176.800, 39.375],
  ["M9", 176.800, 44.708],
  ["M9", 170.400, 34.042],
  ["M9", 170.400, 39.375],
  ["M9", 170.400, 44.708],
  ["M9", 240.800, 34.042],
  ["M9", 240.800, 39.375],
  ["M9", 240.800, 44.708],
  ["M9", 234.400, 34.042],
  ["M9", 234.400, 39.375],
  ["M9", 234.400, 44.708],
  ["M9", 228.000, 34.042],
  ["M9", 228.000, 39.375],
  ["M9", 228.000, 44.708],
  ["M9", 298.400, 34.042],
  ["M9", 298.400, 39.375],
  ["M9", 298.400, 44.708],
  ["M9", 292.000, 34.042],
  ["M9", 292.000, 39.375],
  ["M9", 292.000, 44.708],
  ["M9", 356.000, 34.042],
  ["M9", 356.000, 39.375],
  ["M9", 356.000, 44.708],
  ["M9", 349.600, 34.042],
  ["M9", 349.600, 39.375],
  ["M9", 349.600, 44.708],
  ["M9", 420.000, 34.042],
  ["M9", 420.000, 39.375],
  ["M9", 420.000, 44.708],
  ["M9", 413.600, 34.042],
  ["M9", 413.600, 39.375],
  ["M9", 413.600, 44.708],
  ["M9", 29.600, 64.042],
  ["M9", 29.600, 69.375],
  ["M9", 29.600, 74.708],
  ["M9", 23.200, 64.042],
  ["M9", 23.200, 69.375],
  ["M9", 23.200, 74.708],
  ["M9", 87.200, 64.042],
  ["M9", 87.200, 69.375],
  ["M9", 87.200, 74.708],
  ["M9", 80.800, 64.042],
  ["M9", 80.800, 69.375],
  ["M9", 80.800, 74.708],
  ["M9", 151.200, 64.042],
  ["M9", 151.200, 69.375],
  ["M9", 151.200, 74.708],
  ["M9", 144.800, 64.042],
  ["M9", 144.800, 69.375],
  ["M9", 144.800, 74.708],
  ["M9", 138.400, 64.042],
  ["M9", 138.400, 69.375],
  ["M9", 138.400, 74.708],
  ["M9", 208.800, 64.042],
  ["M9", 208.800, 69.375],
  ["M9", 208.800, 74.708],
  ["M9", 202.400, 64.042],
  ["M9", 202.400, 69.375],
  ["M9", 202.400, 74.708],
  ["M9", 266.400, 64.042],
  ["M9", 266.400, 69.375],
  ["M9", 266.400, 74.708],
  ["M9", 260.000, 64.042],
  ["M9", 260.000, 69.375],
  ["M9", 260.000, 74.708],
  ["M9", 330.400, 64.042],
  ["M9", 330.400, 69.375],
  ["M9", 330.400, 74.708],
  ["M9", 324.000, 64.042],
  ["M9", 324.000, 69.375],
  ["M9", 324.000, 74.708],
  ["M9", 388.000, 64.042],
  ["M9", 388.000, 69.375],
  ["M9", 388.000, 74.708],
  ["M9", 381.600, 64.042],
  ["M9", 381.600, 69.375],
  ["M9", 381.600, 74.708],
  ["M9", 452.000, 64.042],
  ["M9", 452.000, 69.375],
  ["M9", 452.000, 74.708],
  ["M9", 445.600, 64.042],
  ["M9", 445.600, 69.375],
  ["M9", 445.600, 74.708],
  ["M9", 439.200, 64.042],
  ["M9", 439.200, 69.375],
  ["M9", 439.200, 74.708],
  ["M9", 61.600, 94.042],
  ["M9", 61.600, 99.375],
  ["M9", 61.600, 104.708],
  ["M9", 55.200, 94.042],
  ["M9", 55.200, 99.375],
  ["M9", 55.200, 104.708],
  ["M9", 48.800, 94.042],
  ["M9", 48.800, 99.375],
  ["M9", 48.800, 104.708],
  ["M9", 119.200, 94.042],
  ["M9", 119.200, 99.375],
  ["M9", 119.200, 104.708],
  ["M9", 112.800, 94.042],
  ["M9", 112.800, 99.375],
  ["M9", 112.800, 104.708],
  ["M9", 176.800, 94.042],
  ["M9", 176.800, 99.375],
  ["M9", 176.800, 104.708],
  ["M9", 170.400, 94.042],
  ["M9", 170.400, 99.375],
  ["M9", 170.400, 104.708],
  ["M9", 240.800, 94.042],
  ["M9", 240.800, 99.375],
  ["M9", 240.800, 104.708],
  ["M9", 234.400, 94.042],
  ["M9", 234.400, 99.375],
  ["M9", 234.400, 104.708],
  ["M9", 228.000, 94.042],
  ["M9", 228.000, 99.375],
  ["M9", 228.000, 104.708],
  ["M9", 298.400, 94.042],
  ["M9", 298.400, 99.375],
  ["M9", 298.400, 104.708],
  ["M9", 292.000, 94.042],
  ["M9", 292.000, 99.375],
  ["M9", 292.000, 104.708],
  ["M9", 356.000, 94.042],
  ["M9", 356.000, 99.375],
  ["M9", 356.000, 104.708],
  ["M9", 349.600, 94.042],
  ["M9", 349.600, 99.375],
  ["M9", 349.600, 104.708],
  ["M9", 420.000, 94.042],
  ["M9", 420.000, 99.375],
  ["M9", 420.000, 104.708],
  ["M9", 413.600, 94.042],
  ["M9", 413.600, 99.375],
  ["M9", 413.600, 104.708],
  ["M9", 29.600, 124.042],
  ["M9", 29.600, 129.375],
  ["M9", 29.600, 134.708],
  ["M9", 23.200, 124.042],
  ["M9", 23.200, 129.375],
  ["M9", 23.200, 134.708],
  ["M9", 87.200, 124.042],
  ["M9", 87.200, 129.375],
  ["M9", 87.200, 134.708],
  ["M9", 80.800, 124.042],
  ["M9", 80.800, 129.375],
  ["M9", 80.800, 134.708],
  ["M9", 151.200, 124.042],
  ["M9", 151.200, 129.375],
  ["M9", 151.200, 134.708],
  ["M9", 144.800, 124.042],
  ["M9", 144.800, 129.375],
  ["M9", 144.800, 134.708],
  ["M9", 138.400, 124.042],
  ["M9", 138.400, 129.375],
  ["M9", 138.400, 134.708],
  ["M9", 208.800, 124.042],
  ["M9", 208.800, 129.375],
  ["M9", 208.800, 134.708],
  ["M9", 202.400, 124.042],
  ["M9", 202.400, 129.375],
  ["M9", 202.400, 134.708],
  ["M9", 266.400, 124.042],
  ["M9", 266.400, 129.375],
  ["M9", 266.400, 134.708],
  ["M9", 260.000, 124.042],
  ["M9", 260.000, 129.375],
  ["M9", 260.000, 134.708],
  ["M9", 330.400, 124.042],
  ["M9", 330.400, 129.375],
  ["M9", 330.400, 134.708],
  ["M9", 324.000, 124.042],
  ["M9", 324.000, 129.375],
  ["M9", 324.000, 134.708],
  ["M9", 388.000, 124.042],
  ["M9", 388.000, 129.375],
  ["M9", 388.000, 134.708],
  ["M9", 381.600, 124.042],
  ["M9", 381.600, 129.375],
  ["M9", 381.600, 134.708],
  ["M9", 452.000, 124.042],
  ["M9", 452.000, 129.375],
  ["M9", 452.000, 134.708],
  ["M9", 445.600, 124.042],
  ["M9", 445.600, 129.375],
  ["M9", 445.600, 134.708],
  ["M9", 439.200, 124.042],
  ["M9", 439.200, 129.375],
  ["M9", 439.200, 134.708],
  ["M9", 61.600, 154.042],
  ["M9", 61.600, 159.375],
  ["M9", 61.600, 164.708],
  ["M9", 55.200, 154.042],
  ["M9", 55.200, 159.375],
  ["M9", 55.200, 164.708],
  ["M9", 48.800, 154.042],
  ["M9", 48.800, 159.375],
  ["M9", 48.800, 164.708],
  ["M9", 119.200, 154.042],
  ["M9", 119.200, 159.375],
  ["M9", 119.200, 164.708],
  ["M9", 112.800, 154.042],
  ["M9", 112.800, 159.375],
  ["M9", 112.800, 164.708],
  ["M9", 176.800, 154.042],
  ["M9", 176.800, 159.375],
  ["M9", 176.800, 164.708],
  ["M9", 170.400, 154.042],
  ["M9", 170.400, 159.375],
  ["M9", 170.400, 164.708],
  ["M9", 240.800, 154.042],
  ["M9", 240.800, 159.375],
  ["M9", 240.800, 164.708],
  ["M9", 234.400, 154.042],
  ["M9", 234.400, 159.375],
  ["M9", 234.400, 164.708],
  ["M9", 228.000, 154.042],
  ["M9", 228.000, 159.375],
  ["M9", 228.000, 164.708],
  ["M9", 298.400, 154.042],
  ["M9", 298.400, 159.375],
  ["M9", 298.400, 164.708],
  ["M9", 292.000, 154.042],
  ["M9", 292.000, 159.375],
  ["M9", 292.000, 164.708],
  ["M9", 356.000, 154.042],
  ["M9", 356.000, 159.375],
  ["M9", 356.000, 164.708],
  ["M9", 349.600, 154.042],
  ["M9", 349.600, 159.375],
  ["M9", 349.600, 164.708],
  ["M9", 420.000, 154.042],
  ["M9", 420.000, 159.375],
  ["M9", 420.000, 164.708],
  ["M9", 413.600, 154.042],
  ["M9", 413.600, 159.375],
  ["M9", 413.600, 164.708],
]
sources.VSS = [
  ["M9", 58.400, 4.042],
  ["M9", 58.400, 9.375],
  ["M9", 58.400, 14.708],
  ["M9", 52.000, 4.042],
  ["M9", 52.000, 9.375],
  ["M9", 52.000, 14.708],
  ["M9", 116.000, 4.042],
  ["M9", 116.000, 9.375],
  ["M9", 116.000, 14.708],
  ["M9", 109.600, 4.042],
  ["M9", 109.600, 9.375],
  ["M9", 109.600, 14.708],
  ["M9", 180.000, 4.042],
  ["M9", 180.000, 9.375],
  ["M9", 180.000, 14.708],
  ["M9", 173.600, 4.042],
  ["M9", 173.600, 9.375],
  ["M9", 173.600, 14.708],
  ["M9", 237.600, 4.042],
  ["M9", 237.600, 9.375],
  ["M9", 237.600, 14.708],
  ["M9", 231.200, 4.042],
  ["M9", 231.200, 9.375],
  ["M9", 231.200, 14.708],
  ["M9", 301.600, 4.042],
  ["M9", 301.600, 9.375],
  ["M9", 301.600, 14.708],
  ["M9", 295.200, 4.042],
  ["M9", 295.200, 9.375],
  ["M9", 295.200, 14.708],
  ["M9", 288.800, 4.042],
  ["M9", 288.800, 9.375],
  ["M9", 288.800, 14.708],
  ["M9", 359.200, 4.042],
  ["M9", 359.200, 9.375],
  ["M9", 359.200, 14.708],
  ["M9", 352.800, 4.042],
  ["M9", 352.800, 9.375],
  ["M9", 352.800, 14.708],
  ["M9", 416.800, 4.042],
  ["M9", 416.800, 9.375],
  ["M9", 416.800, 14.708],
  ["M9", 410.400, 4.042],
  ["M9", 410.400, 9.375],
  ["M9", 410.400, 14.708],
  ["M9", 26.400, 34.042],
  ["M9", 26.400, 39.375],
  ["M9", 26.400, 44.708],
  ["M9", 20.000, 34.042],
  ["M9", 20.000, 39.375],
  ["M9", 20.000, 44.708],
  ["M9", 90.400, 34.042],
  ["M9", 90.400, 39.375],
  ["M9", 90.400, 44.708],
  ["M9", 84.000, 34.042],
  ["M9", 84.000, 39.375],
  ["M9", 84.000, 44.708],
  ["M9", 148.000, 34.042],
  ["M9", 148.000, 39.375],
  ["M9", 148.000, 44.708],
  ["M9", 141.600, 34.042],
  ["M9", 141.600, 39.375],
  ["M9", 141.600, 44.708],
  ["M9", 212.000, 34.042],
  ["M9", 212.000, 39.375],
  ["M9", 212.000, 44.708],
  ["M9", 205.600, 34.042],
  ["M9", 205.600, 39.375],
  ["M9", 205.600, 44.708],
  ["M9", 199.200, 34.042],
  ["M9", 199.200, 39.375],
  ["M9", 199.200, 44.708],
  ["M9", 269.600, 34.042],
  ["M9", 269.600, 39.375],
  ["M9", 269.600, 44.708],
  ["M9", 263.200, 34.042],
  ["M9", 263.200, 39.375],
  ["M9", 263.200, 44.708],
  ["M9", 327.200, 34.042],
  ["M9", 327.200, 39.375],
  ["M9", 327.200, 44.708],
  ["M9", 320.800, 34.042],
  ["M9", 320.800, 39.375],
  ["M9", 320.800, 44.708],
  ["M9", 391.200, 34.042],
  ["M9", 391.200, 39.375],
  ["M9", 391.200, 44.708],
  ["M9", 384.800, 34.042],
  ["M9", 384.800, 39.375],
  ["M9", 384.800, 44.708],
  ["M9", 378.400, 34.042],
  ["M9", 378.400, 39.375],
  ["M9", 378.400, 44.708],
  ["M9", 448.800, 34.042],
  ["M9", 448.800, 39.375],
  ["M9", 448.800, 44.708],
  ["M9", 442.400, 34.042],
  ["M9", 442.400, 39.375],
  ["M9", 442.400, 44.708],
  ["M9", 58.400, 64.042],
  ["M9", 58.400, 69.375],
  ["M9", 58.400, 74.708],
  ["M9", 52.000, 64.042],
  ["M9", 52.000, 69.375],
  ["M9", 52.000, 74.708],
  ["M9", 116.000, 64.042],
  ["M9", 116.000, 69.375],
  ["M9", 116.000, 74.708],
  ["M9", 109.600, 64.042],
  ["M9", 109.600, 69.375],
  ["M9", 109.600, 74.708],
  ["M9", 180.000, 64.042],
  ["M9", 180.000, 69.375],
  ["M9", 180.000, 74.708],
  ["M9", 173.600, 64.042],
  ["M9", 173.600, 69.375],
  ["M9", 173.600, 74.708],
  ["M9", 237.600, 64.042],
  ["M9", 237.600, 69.375],
  ["M9", 237.600, 74.708],
  ["M9", 231.200, 64.042],
  ["M9", 231.200, 69.375],
  ["M9", 231.200, 74.708],
  ["M9", 301.600, 64.042],
  ["M9", 301.600, 69.375],
  ["M9", 301.600, 74.708],
  ["M9", 295.200, 64.042],
  ["M9", 295.200, 69.375],
  ["M9", 295.200, 74.708],
  ["M9", 288.800, 64.042],
  ["M9", 288.800, 69.375],
  ["M9", 288.800, 74.708],
  ["M9", 359.200, 64.042],
  ["M9", 359.200, 69.375],
  ["M9", 359.200, 74.708],
  ["M9", 352.800, 64.042],
  ["M9", 352.800, 69.375],
  ["M9", 352.800, 74.708],
  ["M9", 416.800, 64.042],
  ["M9", 416.800, 69.375],
  ["M9", 416.800, 74.708],
  ["M9", 410.400, 64.042],
  ["M9", 410.400, 69.375],
  ["M9", 410.400, 74.708],
  ["M9", 26.400, 94.042],
  ["M9", 26.400, 99.375],
  ["M9", 26.400, 104.708],
  ["M9", 20.000, 94.042],
  ["M9", 20.000, 99.375],
  ["M9", 20.000, 104.708],
  ["M9", 90.400, 94.042],
  ["M9", 90.400, 99.375],
  ["M9", 90.400, 104.708],
  ["M9", 84.000, 94.042],
  ["M9", 84.000, 99.375],
  ["M9", 84.000, 104.708],
  ["M9", 148.000, 94.042],
  ["M9", 148.000, 99.375],
  ["M9", 148.000, 104.708],
  ["M9", 141.600, 94.042],
  ["M9", 141.600, 99.375],
  ["M9", 141.600, 104.708],
  ["M9", 212.000, 94.042],
  ["M9", 212.000, 99.375],
  ["M9", 212.000, 104.708],
  ["M9", 205.600, 94.042],
  ["M9", 205.600, 99.375],
  ["M9", 205.600, 104.708],
  ["M9", 199.200, 94.042],
  ["M9", 199.200, 99.375],
  ["M9", 199.200, 104.708],
  ["M9", 269.600, 94.042],
  ["M9", 269.600, 99.375],
  ["M9", 269.600, 104.708],
  ["M9", 263.200, 94.042],
  ["M9", 263.200, 99.375],
  ["M9", 263.200, 104.708],
  ["M9", 327.200, 94.042],
  ["M9", 327.200, 99.375],
  ["M9", 327.200, 104.708],
  ["M9", 320.800, 94.042],
  ["M9", 320.800, 99.375],
  ["M9", 320.800, 104.708],
  ["M9", 391.200, 94.042],
  ["M9", 391.200, 99.375],
  ["M9", 391.200, 104.708],
  ["M9", 384.800, 94.042],
  ["M9", 384.800, 99.375],
  ["M9", 384.800, 104.708],
  ["M9", 378.400, 94.042],
  ["M9", 378.400, 99.375],
  ["M9", 378.400, 104.708],
  ["M9", 448.800, 94.042],
  ["M9", 448.800, 99.375],
  ["M9", 448.800, 104.708],
  ["M9", 442.400, 94.042],
  ["M9", 442.400, 99.375],
  ["M9", 442.400, 104.708],
  ["M9", 58.400, 124.042],
  ["M9", 58.400, 129.375],
  ["M9", 58.400, 134.708],
  ["M9", 52.000, 124.042],
  ["M9", 52.000, 129.375],
  ["M9", 52.000, 134.708],
  ["M9", 116.000, 124.042],
  ["M9", 116.000, 129.375],
  ["M9", 116.000, 134.708],
  ["M9", 109.600, 124.042],
  ["M9", 109.600, 129.375],
  ["M9", 109.600, 134.708],
  ["M9", 180.000, 124.042],
  ["M9", 180.000, 129.375],
  ["M9", 180.000, 134.708],
  ["M9", 173.600, 124.042],
  ["M9", 173.600, 129.375],
  ["M9", 173.600, 134.708],
  ["M9", 237.600, 124.042],
  ["M9", 237.600, 129.375],
  ["M9", 237.600, 134.708],
  ["M9", 231.200, 124.042],
  ["M9", 231.200, 129.375],
  ["M9", 231.200, 134.708],
  ["M9", 301.600, 124.042],
  ["M9", 301.600, 129.375],
  ["M9", 301.600, 134.708],
  ["M9", 295.200, 124.042],
  ["M9", 295.200, 129.375],
  ["M9", 295.200, 134.708],
  ["M9", 288.800, 124.042],
  ["M9", 288.800, 129.375],
  ["M9", 288.800, 134.708],
  ["M9", 359.200, 124.042],
  ["M9", 359.200, 129.375],
  ["M9", 359.200, 134.708],
  ["M9", 352.800, 124.042],
  ["M9", 352.800, 129.375],
  ["M9", 352.800, 134.708],
  ["M9", 416.800, 124.042],
  ["M9", 416.800, 129.375],
  ["M9", 416.800, 134.708],
  ["M9", 410.400, 124.042],
  ["M9", 410.400, 129.375],
  ["M9", 410.400, 134.708],
  ["M9", 26.400, 154.042],
  ["M9", 26.400, 159.375],
  ["M9", 26.400, 164.708],
  ["M9", 20.000, 154.042],
  ["M9", 20.000, 159.375],
  ["M9", 20.000, 164.708],
  ["M9", 90.400, 154.042],
  ["M9", 90.400, 159.375],
  ["M9", 90.400, 164.708],
  ["M9", 84.000, 154.042],
  ["M9", 84.000, 159.375],
  ["M9", 84.000, 164.708],
  ["M9", 148.000, 154.042],
  ["M9", 148.000, 159.375],
  ["M9", 148.000, 164.708],
  ["M9", 141.600, 154.042],
  ["M9", 141.600, 159.375],
  ["M9", 141.600, 164.708],
  ["M9", 212.000, 154.042],
  ["M9", 212.000, 159.375],
  ["M9", 212.000, 164.708],
  ["M9", 205.600, 154.042],
  ["M9", 205.600, 159.375],
  ["M9", 205.600, 164.708],
  ["M9", 199.200, 154.042],
  ["M9", 199.200, 159.375],
  ["M9", 199.200, 164.708],
  ["M9", 269.600, 154.042],
  ["M9", 269.600, 159.375],
  ["M9", 269.600, 164.708],
  ["M9", 263.200, 154.042],
  ["M9", 263.200, 159.375],
  ["M9", 263.200, 164.708],
  ["M9", 327.200, 154.042],
  ["M9", 327.200, 159.375],
  ["M9", 327.200, 164.708],
  ["M9", 320.800, 154.042],
  ["M9", 320.800, 159.375],
  ["M9", 320.800, 164.708],
  ["M9", 391.200, 154.042],
  ["M9", 391.200, 159.375],
  ["M9", 391.200, 164.708],
  ["M9", 384.800, 154.042],
  ["M9", 384.800, 159.375],
  ["M9", 384.800, 164.708],
  ["M9", 378.400, 154.042],
  ["M9", 378.400, 159.375],
  ["M9", 378.400, 164.708],
  ["M9", 448.800, 154.042],
  ["M9", 448.800, 159.375],
  ["M9", 448.800, 164.708],
  ["M9", 442.400, 154.042],
  ["M9", 442.400, 159.375],
  ["M9", 442.400, 164.708],
]
