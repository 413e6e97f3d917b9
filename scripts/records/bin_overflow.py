#!/usr/bin/env python3
# ============================================================================
# bin_overflow.py : a congestion report binned into the partition's areas
# ============================================================================
#
# Run 23 used it for release 1.2's report, whose database predates the
# global-route stage's own binning (flow/common/global_route.tcl with the areas
# of flow/rap_group/route.tcl). Arguments: the report, the core's top edge and
# the y of the weight, turn 0, turn 1, power 0 and power 1 macros, in um.
import re, sys
rpt, core_y2, weight_y, turn0_y, turn1_y, power0_y, power1_y = sys.argv[1], *map(float, sys.argv[2:])
halo, strip = 28.0, 30.0
cx1, cy1, cx2 = 4.80, 3.78, 1535.04
west_edge = 4.80 + 784.48; east_edge = 849.55
split = (west_edge + east_edge) / 2
band_floor = weight_y + 64.36 + halo
areas = {
 'pin_edge_band': (cx1, band_floor, cx2, core_y2),
 'middle_band_west': (cx1, turn0_y + 191.34 + halo, split, turn1_y - halo),
 'middle_band_east': (split, power0_y + 219.77 + halo, cx2, power1_y - halo),
 'column_channel': (west_edge, cy1, east_edge, band_floor),
 'beside_west_column': (west_edge - strip, cy1, west_edge + strip, core_y2),
 'beside_east_column': (east_edge - strip, cy1, east_edge + strip, core_y2),
}
res = {k: [0, 0] for k in ['whole'] + list(areas)}
count = None
for line in open(rpt):
    m = re.search(r'congestion:(\d+)', line)
    if m: count = int(m.group(1)); continue
    m = re.search(r'bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)', line)
    if m:
        x1, y1, x2, y2 = map(float, m.groups()); x, y = (x1 + x2) / 2, (y1 + y2) / 2
        res['whole'][0] += count; res['whole'][1] += 1
        for k, (a, b, c, d) in areas.items():
            if a <= x < c and b <= y < d: res[k][0] += count; res[k][1] += 1
for k, (t, e) in res.items(): print(f'{k:22s} {t} on {e}')
