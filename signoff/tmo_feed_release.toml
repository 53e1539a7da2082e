# ------------------------------------------------------------------------------
# tmo_feed_release.toml
# Supply feed points of the released outline
# ------------------------------------------------------------------------------

# The chip's bumps land on the M9 straps of the 191.7 x 129.1 um die. Each
# supply has a bump every 50 um in both directions, VSS 25 um east of VDD,
# centred on the block. A bump's 16 um pad feeds each of the three straps of
# its net under it at three points, 6 um apart.
#
# The rows were centred on the 129.132 um die height of the first floorplan,
# so they stand 10 nm north of the final die's centre rows. The list is kept
# as it was signed off, since every point still lies on its strap.
[power]
sources.VDD = [
  ["M9", 12.902, 8.566],
  ["M9", 12.902, 14.566],
  ["M9", 12.902, 20.566],
  ["M9", 18.302, 8.566],
  ["M9", 18.302, 14.566],
  ["M9", 18.302, 20.566],
  ["M9", 23.702, 8.566],
  ["M9", 23.702, 14.566],
  ["M9", 23.702, 20.566],
  ["M9", 12.902, 58.566],
  ["M9", 12.902, 64.566],
  ["M9", 12.902, 70.566],
  ["M9", 18.302, 58.566],
  ["M9", 18.302, 64.566],
  ["M9", 18.302, 70.566],
  ["M9", 23.702, 58.566],
  ["M9", 23.702, 64.566],
  ["M9", 23.702, 70.566],
  ["M9", 12.902, 108.566],
  ["M9", 12.902, 114.566],
  ["M9", 12.902, 120.566],
  ["M9", 18.302, 108.566],
  ["M9", 18.302, 114.566],
  ["M9", 18.302, 120.566],
  ["M9", 23.702, 108.566],
  ["M9", 23.702, 114.566],
  ["M9", 23.702, 120.566],
  ["M9", 66.902, 8.566],
  ["M9", 66.902, 14.566],
  ["M9", 66.902, 20.566],
  ["M9", 72.302, 8.566],
  ["M9", 72.302, 14.566],
  ["M9", 72.302, 20.566],
  ["M9", 77.702, 8.566],
  ["M9", 77.702, 14.566],
  ["M9", 77.702, 20.566],
  ["M9", 66.902, 58.566],
  ["M9", 66.902, 64.566],
  ["M9", 66.902, 70.566],
  ["M9", 72.302, 58.566],
  ["M9", 72.302, 64.566],
  ["M9", 72.302, 70.566],
  ["M9", 77.702, 58.566],
  ["M9", 77.702, 64.566],
  ["M9", 77.702, 70.566],
  ["M9", 66.902, 108.566],
  ["M9", 66.902, 114.566],
  ["M9", 66.902, 120.566],
  ["M9", 72.302, 108.566],
  ["M9", 72.302, 114.566],
  ["M9", 72.302, 120.566],
  ["M9", 77.702, 108.566],
  ["M9", 77.702, 114.566],
  ["M9", 77.702, 120.566],
  ["M9", 115.502, 8.566],
  ["M9", 115.502, 14.566],
  ["M9", 115.502, 20.566],
  ["M9", 120.902, 8.566],
  ["M9", 120.902, 14.566],
  ["M9", 120.902, 20.566],
  ["M9", 126.302, 8.566],
  ["M9", 126.302, 14.566],
  ["M9", 126.302, 20.566],
  ["M9", 115.502, 58.566],
  ["M9", 115.502, 64.566],
  ["M9", 115.502, 70.566],
  ["M9", 120.902, 58.566],
  ["M9", 120.902, 64.566],
  ["M9", 120.902, 70.566],
  ["M9", 126.302, 58.566],
  ["M9", 126.302, 64.566],
  ["M9", 126.302, 70.566],
  ["M9", 115.502, 108.566],
  ["M9", 115.502, 114.566],
  ["M9", 115.502, 120.566],
  ["M9", 120.902, 108.566],
  ["M9", 120.902, 114.566],
  ["M9", 120.902, 120.566],
  ["M9", 126.302, 108.566],
  ["M9", 126.302, 114.566],
  ["M9", 126.302, 120.566],
  ["M9", 164.102, 8.566],
  ["M9", 164.102, 14.566],
  ["M9", 164.102, 20.566],
  ["M9", 169.502, 8.566],
  ["M9", 169.502, 14.566],
  ["M9", 169.502, 20.566],
  ["M9", 174.902, 8.566],
  ["M9", 174.902, 14.566],
  ["M9", 174.902, 20.566],
  ["M9", 164.102, 58.566],
  ["M9", 164.102, 64.566],
  ["M9", 164.102, 70.566],
  ["M9", 169.502, 58.566],
  ["M9", 169.502, 64.566],
  ["M9", 169.502, 70.566],
  ["M9", 174.902, 58.566],
  ["M9", 174.902, 64.566],
  ["M9", 174.902, 70.566],
  ["M9", 164.102, 108.566],
  ["M9", 164.102, 114.566],
  ["M9", 164.102, 120.566],
  ["M9", 169.502, 108.566],
  ["M9", 169.502, 114.566],
  ["M9", 169.502, 120.566],
  ["M9", 174.902, 108.566],
  ["M9", 174.902, 114.566],
  ["M9", 174.902, 120.566]
]
sources.VSS = [
  ["M9", 42.602, 8.566],
  ["M9", 42.602, 14.566],
  ["M9", 42.602, 20.566],
  ["M9", 48.002, 8.566],
  ["M9", 48.002, 14.566],
  ["M9", 48.002, 20.566],
  ["M9", 53.402, 8.566],
  ["M9", 53.402, 14.566],
  ["M9", 53.402, 20.566],
  ["M9", 42.602, 58.566],
  ["M9", 42.602, 64.566],
  ["M9", 42.602, 70.566],
  ["M9", 48.002, 58.566],
  ["M9", 48.002, 64.566],
  ["M9", 48.002, 70.566],
  ["M9", 53.402, 58.566],
  ["M9", 53.402, 64.566],
  ["M9", 53.402, 70.566],
  ["M9", 42.602, 108.566],
  ["M9", 42.602, 114.566],
  ["M9", 42.602, 120.566],
  ["M9", 48.002, 108.566],
  ["M9", 48.002, 114.566],
  ["M9", 48.002, 120.566],
  ["M9", 53.402, 108.566],
  ["M9", 53.402, 114.566],
  ["M9", 53.402, 120.566],
  ["M9", 91.202, 8.566],
  ["M9", 91.202, 14.566],
  ["M9", 91.202, 20.566],
  ["M9", 96.602, 8.566],
  ["M9", 96.602, 14.566],
  ["M9", 96.602, 20.566],
  ["M9", 102.002, 8.566],
  ["M9", 102.002, 14.566],
  ["M9", 102.002, 20.566],
  ["M9", 91.202, 58.566],
  ["M9", 91.202, 64.566],
  ["M9", 91.202, 70.566],
  ["M9", 96.602, 58.566],
  ["M9", 96.602, 64.566],
  ["M9", 96.602, 70.566],
  ["M9", 102.002, 58.566],
  ["M9", 102.002, 64.566],
  ["M9", 102.002, 70.566],
  ["M9", 91.202, 108.566],
  ["M9", 91.202, 114.566],
  ["M9", 91.202, 120.566],
  ["M9", 96.602, 108.566],
  ["M9", 96.602, 114.566],
  ["M9", 96.602, 120.566],
  ["M9", 102.002, 108.566],
  ["M9", 102.002, 114.566],
  ["M9", 102.002, 120.566],
  ["M9", 139.802, 8.566],
  ["M9", 139.802, 14.566],
  ["M9", 139.802, 20.566],
  ["M9", 145.202, 8.566],
  ["M9", 145.202, 14.566],
  ["M9", 145.202, 20.566],
  ["M9", 150.602, 8.566],
  ["M9", 150.602, 14.566],
  ["M9", 150.602, 20.566],
  ["M9", 139.802, 58.566],
  ["M9", 139.802, 64.566],
  ["M9", 139.802, 70.566],
  ["M9", 145.202, 58.566],
  ["M9", 145.202, 64.566],
  ["M9", 145.202, 70.566],
  ["M9", 150.602, 58.566],
  ["M9", 150.602, 64.566],
  ["M9", 150.602, 70.566],
  ["M9", 139.802, 108.566],
  ["M9", 139.802, 114.566],
  ["M9", 139.802, 120.566],
  ["M9", 145.202, 108.566],
  ["M9", 145.202, 114.566],
  ["M9", 145.202, 120.566],
  ["M9", 150.602, 108.566],
  ["M9", 150.602, 114.566],
  ["M9", 150.602, 120.566]
]
