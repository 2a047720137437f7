"""Placement picture by unit from the boxes that picture.tcl writes."""
import sys
import klayout.db as db
import klayout.lay as lay

COLOURS = {
    'u_ingress': 0xe6194b, 'u_pull_queue': 0x3cb44b, 'u_source_table': 0xffe119,
    'u_arbiter': 0x4363d8, 'u_pacer': 0xf58231, 'u_token_out': 0x911eb4,
    'u_tx_queue': 0x46f0f0, 'u_registers': 0xf032e6, 'top': 0x9a9a9a,
    'macro': 0x606060, 'pin': 0xffffff, 'core': 0xb0b0b0, 'die': 0x808080,
}


def main():
    boxes_file, image_file = sys.argv[1:3]
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell('psch')
    layers = {}
    for number, name in enumerate(COLOURS):
        layers[name] = layout.layer(number, 0, name)
    for line in open(boxes_file):
        kind, name, *corners = line.split()
        x1, y1, x2, y2 = (round(float(value) * 1000) for value in corners)
        key = name if kind == 'cell' else kind
        if key not in layers:
            key = 'top'
        shape = db.Box(x1, y1, x2, y2)
        if kind in ('core', 'die'):
            top.shapes(layers[key]).insert(db.Path([db.Point(x1, y1), db.Point(x2, y1), db.Point(x2, y2),
                                                    db.Point(x1, y2), db.Point(x1, y1)], 200))
        else:
            top.shapes(layers[key]).insert(shape)
        if kind == 'macro':
            label = name.split('.')[1] if '.' in name else name
            top.shapes(layers['pin']).insert(db.Text(label, db.Trans(db.Point((x1 + x2) // 2, (y1 + y2) // 2))))

    view = lay.LayoutView()
    view.set_config('background-color', '#000000')
    view.set_config('grid-visible', 'false')
    view.show_layout(layout, False)
    for name, index in layers.items():
        properties = lay.LayerPropertiesNode()
        properties.source_layer_index = index
        properties.fill_color = COLOURS[name]
        properties.frame_color = COLOURS[name]
        properties.dither_pattern = 0
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_fit()
    view.save_image(image_file, int(sys.argv[3]) if len(sys.argv) > 3 else 1500, int(sys.argv[4]) if len(sys.argv) > 4 else 1050)


if __name__ == '__main__':
    main()
