#!/usr/bin/env python3
# ============================================================================
# repair_share.py : power of the top's own buffers and inverters by origin
# ============================================================================
#
# Reads sign-off's per-instance power table (power/instances.tsv) and splits
# the buffers and inverters by instance name: mouth buffers, port buffers,
# clock tree, repair and hold buffers, and those of synthesis. Run 23 used it
# for the top's repair allowance (review case A5).
import re, sys, collections
rows = collections.defaultdict(lambda: [0, 0.0])
for line in open(sys.argv[1]):
    f = line.rstrip('\n').split('\t')
    if len(f) < 3 or not f[0] or f[0].startswith('#') or f[0] in ('instance', 'name'):
        continue
    inst, cell = f[0], f[1]
    try: mw = float(f[-1]) * 1e3
    except ValueError: continue
    if not re.match(r'sg13g2_(buf|inv|dlygate|clkbuf|clkinv)', cell): continue
    base = inst.split('/')[-1]
    if base.startswith('mouth_'): k = 'mouth buffers'
    elif re.match(r'(input|output)\d+', base): k = 'port buffers'
    elif re.match(r'(clkbuf|clkload|CTS|delaybuf)', base) or 'clknet' in base: k = 'clock tree'
    elif re.match(r'(hold|rebuffer|split|wire|max_length|max_cap|place|repair|fanout|buffer|postroute|eco)', base): k = 'repair and hold'
    else: k = 'synthesis'
    rows[k][0] += 1; rows[k][1] += mw
for k, (n, mw) in sorted(rows.items()): print(f'{k:18s} {n:6d} {mw:8.3f} mW')
