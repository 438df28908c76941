#!/usr/bin/env python3
import re
import sys

RAIL_PITCH = 151.2      # um, between two rails of one net; VDD and VSS alternate every half pitch

def main(def_file):
    text = open(def_file).read()
    units = int(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
    section = text[text.index('\nSPECIALNETS'):text.index('\nEND SPECIALNETS')]
    straps = {}
    for net, body in re.findall(r'\n\s*- (VDD|VSS)\b(.*?);', section, re.S):
        for x0, y0, x1, y1 in re.findall(
                r'TopMetal1 \d+ \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+) (\d+) \)', body):
            if x0 == x1:
                straps.setdefault(net, []).append((int(x0) / units, int(y0) / units, int(y1) / units))
    lines = []
    for index, net in enumerate(('VDD', 'VSS')):
        points = []
        for x, bottom, top in sorted(straps[net]):
            y = bottom + RAIL_PITCH / 4 + index * RAIL_PITCH / 2
            while y < top:
                points.append(f'["TopMetal1", {x:.2f}, {y:.2f}]')
                y += RAIL_PITCH
        lines.append(f'sources.{net} = [\n  ' + ',\n  '.join(points) + ',\n]')
    print('\n'.join(lines))

if __name__ == '__main__':
    main(sys.argv[1])
