import hashlib
import sys

import pya


def fail(message):
    print(f"handoff: FAIL {message}")
    sys.exit(1)


def digest(layout, cell):
    """Hash of a cell's own shapes and instances, independent of the order they were read in."""
    hasher = hashlib.sha256()
    shapes = 0
    layers = sorted(layout.layer_indexes(), key=lambda index: str(layout.get_info(index)))
    for index in layers:
        lines = sorted(str(shape) for shape in cell.shapes(index).each())
        if lines:
            shapes += len(lines)
            hasher.update(f"{layout.get_info(index)}\n".encode())
            hasher.update("\n".join(lines).encode())
    instances = sorted(f"{layout.cell(inst.cell_index).name} {inst.cplx_trans} {inst.a} {inst.b} {inst.na} {inst.nb}"
                       for inst in cell.each_inst())
    hasher.update("\n".join(instances).encode())
    return hasher.hexdigest(), shapes, len(instances)


# READ BOTH LEVELS
top = pya.Layout()
top.read(top_gds)
slice_layout = pya.Layout()
slice_layout.read(slice_gds)
if top.dbu != slice_layout.dbu:
    fail(f"{top_gds} has a unit of {top.dbu} um, {slice_gds} {slice_layout.dbu} um")

top_cell = top.cell("anatase_bcd")
held = top.cell("bcd_slice")
own = slice_layout.cell("bcd_slice")
if top_cell is None or held is None:
    fail(f"{top_gds} holds no anatase_bcd with a bcd_slice")
if own is None:
    fail(f"{slice_gds} holds no bcd_slice")
copies = sum(inst.size() for inst in top_cell.each_inst() if inst.cell_index == held.cell_index())
if copies != 8:
    fail(f"{top_gds} places {copies} slices")
if held.bbox() != own.bbox():
    fail(f"the slice in {top_gds} spans {held.dbbox()}, the slice's own layout {own.dbbox()}")

# SLICE LAYOUT
# The top's GDS is handed over as its GDS step wrote it, and only if the slice it holds is the
# slice's own layout.
own_digest, own_shapes, own_instances = digest(slice_layout, own)
held_digest, held_shapes, held_instances = digest(top, held)
print(f"handoff: slice layout {own_shapes} shapes, {own_instances} instances; "
      f"held in the top {held_shapes} shapes, {held_instances} instances")
if held_digest != own_digest:
    fail(f"{top_gds} holds another slice layout than {slice_gds}")
print(f"handoff: {top_gds} holds the slice's own layout")
