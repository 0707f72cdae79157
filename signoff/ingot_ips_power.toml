# ==============================================================================
# ingot_ips_power.toml   Bump feed points, written by scripts/power_sources.py
# ==============================================================================

# Generated from the floorplan's M9 straps. Each rail has 16 um pads on a
# 40 um pitch over its own straps, and each pad feeds the strap at three
# points under it, never the whole strap.

[power]
sources.VDD = [
  ["M9", 32.160, 22.960],
  ["M9", 32.160, 26.960],
  ["M9", 32.160, 30.960],
  ["M9", 32.160, 62.960],
  ["M9", 32.160, 66.960],
  ["M9", 32.160, 70.960],
  ["M9", 32.160, 102.960],
  ["M9", 32.160, 106.960],
  ["M9", 32.160, 110.960],
  ["M9", 72.160, 22.960],
  ["M9", 72.160, 26.960],
  ["M9", 72.160, 30.960],
  ["M9", 72.160, 62.960],
  ["M9", 72.160, 66.960],
  ["M9", 72.160, 70.960],
  ["M9", 72.160, 102.960],
  ["M9", 72.160, 106.960],
  ["M9", 72.160, 110.960],
  ["M9", 112.160, 22.960],
  ["M9", 112.160, 26.960],
  ["M9", 112.160, 30.960],
  ["M9", 112.160, 62.960],
  ["M9", 112.160, 66.960],
  ["M9", 112.160, 70.960],
  ["M9", 112.160, 102.960],
  ["M9", 112.160, 106.960],
  ["M9", 112.160, 110.960],
  ["M9", 152.160, 22.960],
  ["M9", 152.160, 26.960],
  ["M9", 152.160, 30.960],
  ["M9", 152.160, 62.960],
  ["M9", 152.160, 66.960],
  ["M9", 152.160, 70.960],
  ["M9", 152.160, 102.960],
  ["M9", 152.160, 106.960],
  ["M9", 152.160, 110.960],
  ["M9", 192.160, 22.960],
  ["M9", 192.160, 26.960],
  ["M9", 192.160, 30.960],
  ["M9", 192.160, 62.960],
  ["M9", 192.160, 66.960],
  ["M9", 192.160, 70.960],
  ["M9", 192.160, 102.960],
  ["M9", 192.160, 106.960],
  ["M9", 192.160, 110.960],
  ["M9", 232.160, 22.960],
  ["M9", 232.160, 26.960],
  ["M9", 232.160, 30.960],
  ["M9", 232.160, 62.960],
  ["M9", 232.160, 66.960],
  ["M9", 232.160, 70.960],
  ["M9", 232.160, 102.960],
  ["M9", 232.160, 106.960],
  ["M9", 232.160, 110.960],
  ["M9", 272.160, 22.960],
  ["M9", 272.160, 26.960],
  ["M9", 272.160, 30.960],
  ["M9", 272.160, 62.960],
  ["M9", 272.160, 66.960],
  ["M9", 272.160, 70.960],
  ["M9", 272.160, 102.960],
  ["M9", 272.160, 106.960],
  ["M9", 272.160, 110.960],
  ["M9", 312.160, 22.960],
  ["M9", 312.160, 26.960],
  ["M9", 312.160, 30.960],
  ["M9", 312.160, 62.960],
  ["M9", 312.160, 66.960],
  ["M9", 312.160, 70.960],
  ["M9", 312.160, 102.960],
  ["M9", 312.160, 106.960],
  ["M9", 312.160, 110.960],
  ["M9", 352.160, 22.960],
  ["M9", 352.160, 26.960],
  ["M9", 352.160, 30.960],
  ["M9", 352.160, 62.960],
  ["M9", 352.160, 66.960],
  ["M9", 352.160, 70.960],
  ["M9", 352.160, 102.960],
  ["M9", 352.160, 106.960],
  ["M9", 352.160, 110.960],
]
sources.VSS = [
  ["M9", 12.160, 22.960],
  ["M9", 12.160, 26.960],
  ["M9", 12.160, 30.960],
  ["M9", 12.160, 62.960],
  ["M9", 12.160, 66.960],
  ["M9", 12.160, 70.960],
  ["M9", 12.160, 102.960],
  ["M9", 12.160, 106.960],
  ["M9", 12.160, 110.960],
  ["M9", 52.160, 22.960],
  ["M9", 52.160, 26.960],
  ["M9", 52.160, 30.960],
  ["M9", 52.160, 62.960],
  ["M9", 52.160, 66.960],
  ["M9", 52.160, 70.960],
  ["M9", 52.160, 102.960],
  ["M9", 52.160, 106.960],
  ["M9", 52.160, 110.960],
  ["M9", 92.160, 22.960],
  ["M9", 92.160, 26.960],
  ["M9", 92.160, 30.960],
  ["M9", 92.160, 62.960],
  ["M9", 92.160, 66.960],
  ["M9", 92.160, 70.960],
  ["M9", 92.160, 102.960],
  ["M9", 92.160, 106.960],
  ["M9", 92.160, 110.960],
  ["M9", 132.160, 22.960],
  ["M9", 132.160, 26.960],
  ["M9", 132.160, 30.960],
  ["M9", 132.160, 62.960],
  ["M9", 132.160, 66.960],
  ["M9", 132.160, 70.960],
  ["M9", 132.160, 102.960],
  ["M9", 132.160, 106.960],
  ["M9", 132.160, 110.960],
  ["M9", 172.160, 22.960],
  ["M9", 172.160, 26.960],
  ["M9", 172.160, 30.960],
  ["M9", 172.160, 62.960],
  ["M9", 172.160, 66.960],
  ["M9", 172.160, 70.960],
  ["M9", 172.160, 102.960],
  ["M9", 172.160, 106.960],
  ["M9", 172.160, 110.960],
  ["M9", 212.160, 22.960],
  ["M9", 212.160, 26.960],
  ["M9", 212.160, 30.960],
  ["M9", 212.160, 62.960],
  ["M9", 212.160, 66.960],
  ["M9", 212.160, 70.960],
  ["M9", 212.160, 102.960],
  ["M9", 212.160, 106.960],
  ["M9", 212.160, 110.960],
  ["M9", 252.160, 22.960],
  ["M9", 252.160, 26.960],
  ["M9", 252.160, 30.960],
  ["M9", 252.160, 62.960],
  ["M9", 252.160, 66.960],
  ["M9", 252.160, 70.960],
  ["M9", 252.160, 102.960],
  ["M9", 252.160, 106.960],
  ["M9", 252.160, 110.960],
  ["M9", 292.160, 22.960],
  ["M9", 292.160, 26.960],
  ["M9", 292.160, 30.960],
  ["M9", 292.160, 62.960],
  ["M9", 292.160, 66.960],
  ["M9", 292.160, 70.960],
  ["M9", 292.160, 102.960],
  ["M9", 292.160, 106.960],
  ["M9", 292.160, 110.960],
  ["M9", 332.160, 22.960],
  ["M9", 332.160, 26.960],
  ["M9", 332.160, 30.960],
  ["M9", 332.160, 62.960],
  ["M9", 332.160, 66.960],
  ["M9", 332.160, 70.960],
  ["M9", 332.160, 102.960],
  ["M9", 332.160, 106.960],
  ["M9", 332.160, 110.960],
  ["M9", 372.160, 22.960],
  ["M9", 372.160, 26.960],
  ["M9", 372.160, 30.960],
  ["M9", 372.160, 62.960],
  ["M9", 372.160, 66.960],
  ["M9", 372.160, 70.960],
  ["M9", 372.160, 102.960],
  ["M9", 372.160, 106.960],
  ["M9", 372.160, 110.960],
]
