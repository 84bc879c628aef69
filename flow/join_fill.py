import sys

import klayout.db as db

chip_file, output_file, *filled_files = sys.argv[1:]

chip = db.Layout()
chip.read(chip_file)
top = chip.top_cell()

# each fill run leaves the chip as it was and adds fill cells and shapes on the filler datatype
FILLER_DATATYPE = 22
for filled_file in filled_files:
    filled = db.Layout()
    filled.read(filled_file)
    filled_top = filled.cell(top.name)
    shapes = 0
    for index in filled.layer_indexes():
        info = filled.get_info(index)
        if info.datatype == FILLER_DATATYPE:
            top.shapes(chip.layer(info)).insert(filled_top.shapes(index))
            shapes += filled_top.shapes(index).size()

    new_cells = {}
    instances = 0
    for instance in filled_top.each_inst():
        child = instance.cell
        if child.cell_index() not in new_cells:
            if chip.has_cell(child.name):
                continue
            copy = chip.create_cell(child.name)
            copy.copy_shapes(child)
            new_cells[child.cell_index()] = copy.cell_index()
        array = instance.cell_inst.dup()
        array.cell_index = new_cells[child.cell_index()]
        top.insert(array)
        instances += 1
    print(f"{filled_file}: {shapes} fill shapes, {instances} fill instances of {len(new_cells)} cells")

chip.write(output_file)
