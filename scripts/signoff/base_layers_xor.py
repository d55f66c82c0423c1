# ------------------------------------------------------------------------------
# base_layers_xor.py    Layers outside a metal-only change, start against final
# ------------------------------------------------------------------------------

# Run as: klayout -zz -r base_layers_xor.py -rd start=GDS -rd final=GDS
#           -rd changed=8,19,... -rd report=FILE

import sys

import pya

changed = {int(number) for number in changed.split(",")}  # noqa: F821


def read(path):
    layout = pya.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise SystemExit(f"{path}: {len(tops)} top cells")
    return layout, tops[0]


start_layout, start_top = read(start)  # noqa: F821
final_layout, final_top = read(final)  # noqa: F821
if start_layout.dbu != final_layout.dbu:
    raise SystemExit("the two layouts have different database units")


def layers(layout):
    return {(info.layer, info.datatype): index for index, info in
            ((index, layout.get_info(index)) for index in layout.layer_indexes())}


start_layers = layers(start_layout)
final_layers = layers(final_layout)

# Every layer and datatype outside the changed layer numbers must hold the same
# shapes in both, flattened and merged, so a cell that moved or changed shows.
store = pya.DeepShapeStore()
lines = []
failed = 0
compared = 0
for key in sorted(set(start_layers) | set(final_layers)):
    if key[0] in changed:
        continue
    compared += 1
    if key not in start_layers or key not in final_layers:
        lines.append(f"{key[0]}/{key[1]}: only in the {'final' if key in final_layers else 'start'} layout")
        failed += 1
        continue
    before = pya.Region(start_top.begin_shapes_rec(start_layers[key]), store)
    after = pya.Region(final_top.begin_shapes_rec(final_layers[key]), store)
    difference = before ^ after
    count = difference.count()
    lines.append(f"{key[0]}/{key[1]}: {before.count()} shapes, {count} differ")
    if count:
        failed += 1
        box = difference.bbox()
        lines[-1] += f", first within ({box.left * start_layout.dbu:.2f} {box.bottom * start_layout.dbu:.2f})"

verdict = "PASS" if failed == 0 and compared > 0 else "FAIL"
lines.append(f"base layers: {compared} layers compared outside {sorted(changed)}, {failed} differ: {verdict}")
with open(report, "w") as handle:  # noqa: F821
    handle.write("\n".join(lines) + "\n")
print(lines[-1])
sys.exit(0 if verdict == "PASS" else 1)
