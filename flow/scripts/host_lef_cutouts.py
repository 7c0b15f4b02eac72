# Opens the partition's abstract obstructions around its signal pins
#
# write_abstract_lef -bloat_occupied_layers covers each used layer with one
# rectangle over the whole block, pins included, so the top's router can only
# reach a pin through the obstruction. Each signal pin's shape, grown by two
# track pitches on every side, is cut out of the obstruction of its layer.
#
# Usage: $PYTHON_EXE host_lef_cutouts.py IN.lef OUT.lef TECH.lef

import re
import sys

import klayout.db as db

source, target, tech = sys.argv[1:4]
text = open(source).read()
dbu = 1000


def box(values):
    x0, y0, x1, y1 = (round(float(v) * dbu) for v in values)
    return db.Box(x0, y0, x1, y1)


# Track pitches
pitch = {}
for name, body in re.findall(r'^LAYER (\S+)\n(.*?)^END \1', open(tech).read(), re.S | re.M):
    found = re.search(r'^\s*PITCH\s+([\d.]+)', body, re.M)
    if found and 'TYPE ROUTING' in body:
        pitch[name] = round(float(found.group(1)) * dbu)

# Signal pins by layer
cuts = {}
for name, body in re.findall(r'^  PIN (\S+)\n(.*?)^  END \1', text, re.S | re.M):
    if re.search(r'USE (POWER|GROUND)', body):
        continue
    for layer, rects in re.findall(r'LAYER (\S+) ;\s*((?:RECT[^;]*;\s*)+)', body):
        for values in re.findall(r'RECT\s+(\S+) (\S+) (\S+) (\S+)', rects):
            grown = box(values).enlarged(2 * pitch[layer], 2 * pitch[layer])
            cuts.setdefault(layer, db.Region()).insert(grown)

# Obstructions with the cutouts
start = text.index('  OBS\n')
end = text.index('  END\n', start)
lines = ['  OBS']
for layer, rects in re.findall(r'LAYER (\S+) ;\s*((?:RECT[^;]*;\s*)+)', text[start:end]):
    region = db.Region()
    for values in re.findall(r'RECT\s+(\S+) (\S+) (\S+) (\S+)', rects):
        region.insert(box(values))
    if layer in cuts:
        region -= cuts[layer]
    lines.append(f'    LAYER {layer} ;')
    for polygon in region.decompose_convex():
        shape = polygon.bbox()
        lines.append(f'     RECT  {shape.left / dbu:g} {shape.bottom / dbu:g} '
                     f'{shape.right / dbu:g} {shape.top / dbu:g} ;')
lines.append('')
open(target, 'w').write(text[:start] + '\n'.join(lines) + text[end:])
print(f'{target}: obstructions cut around {sum(c.count() for c in cuts.values())} pin shapes')
