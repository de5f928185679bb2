# Partition layout inside the top's GDS, against the partition's own GDS (klayout -b -r, with -rd mesh= and -rd xp=)

import sys

import pya

problems = []


def shape_set(cell):
    """Distinct shapes of a cell by layer. A cell read from two files holds
    each shape twice, so shapes are compared as sets."""
    layout = cell.layout()
    shapes = set()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        for shape in cell.shapes(index).each():
            shapes.add((info.layer, info.datatype, str(shape)))
    return shapes


def instance_list(cell):
    return sorted(f"{instance.cell.name} {instance.cplx_trans}" for instance in cell.each_inst())


mesh = pya.Layout()
mesh.read(mesh_gds)
partition = pya.Layout()
partition.read(xp_gds)

tops = [cell.name for cell in mesh.top_cells()]
if tops != ["mesh"]:
    problems.append(f"top cells of {mesh_gds} are {tops}, not mesh")
merged = mesh.cell("xp")
own = partition.cell("xp")
if merged is None:
    problems.append(f"{mesh_gds} has no cell xp")
if own is None:
    problems.append(f"{xp_gds} has no cell xp")

if not problems:
    top = mesh.cell("mesh")
    copies = [instance for instance in top.each_inst() if instance.cell.name == "xp"]
    print(f"mesh: {len(copies)} instances of xp")
    if len(copies) != 8:
        problems.append(f"mesh places {len(copies)} copies of xp, not 8")

    # The partition's cells in the top's GDS against its own GDS
    own_cells = {partition.cell(index).name for index in own.called_cells()} | {"xp"}
    merged_cells = {mesh.cell(index).name for index in merged.called_cells()} | {"xp"}
    if own_cells != merged_cells:
        problems.append(f"xp's hierarchy differs in {len(own_cells ^ merged_cells)} cells, such as {sorted(own_cells ^ merged_cells)[:3]}")
    doubled = 0
    shapes = 0
    for name in sorted(own_cells & merged_cells):
        own_cell, merged_cell = partition.cell(name), mesh.cell(name)
        own_shapes, merged_shapes = shape_set(own_cell), shape_set(merged_cell)
        shapes += len(own_shapes)
        if own_shapes != merged_shapes:
            problems.append(f"cell {name}: {len(own_shapes ^ merged_shapes)} shapes differ between the two GDS")
        if sum(merged_cell.shapes(index).size() for index in mesh.layer_indexes()) > len(merged_shapes):
            doubled += 1
        if instance_list(own_cell) != instance_list(merged_cell):
            problems.append(f"cell {name}: its instances differ between the two GDS")
    print(f"xp: {len(own_cells)} cells and {shapes} distinct shapes match the partition's GDS")
    print(f"{doubled} cells of the top's GDS hold some shapes twice")
    if merged.bbox() != own.bbox():
        problems.append(f"xp's extent differs: {merged.bbox()} against {own.bbox()}")

    # Cells without layout are the SRAMs only
    for cell in mesh.each_cell():
        if cell.is_empty() and not cell.name.startswith("fakeram"):
            problems.append(f"cell {cell.name} of the top's GDS is empty")

for problem in problems:
    print(f"FAIL {problem}")
print("FAIL" if problems else "PASS")
sys.exit(1 if problems else 0)
