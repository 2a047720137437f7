"""Placement picture by unit from the boxes that picture.tcl writes."""
import sys
import klayout.db as db
import klayout.lay as lay

UNITS = {
    'u_ingress': 0xe6194b, 'u_pull_queue': 0x3cb44b, 'u_source_table': 0xffe119,
    'u_arbiter': 0x4363d8, 'u_pacer': 0xf58231, 'u_token_out': 0x911eb4,
    'u_tx_queue': 0x46f0f0, 'u_registers': 0xf032e6, 'u_core_reset': 0xaaffc3,
}
GREYS = {
    'clock_tree': (0xd8d8d8, 'clock tree'),
    'scan_tree': (0x9a9a9a, 'scan_en tree'),
    'other': (0x5a5a5a, 'logic and buffers that feed only ports'),
}
COLOURS = dict(UNITS, **{name: colour for name, (colour, _) in GREYS.items()},
               macro=0x3a4a66, text=0xffffff, core=0xb0b0b0, die=0x808080)
TEXT_HEIGHT = 3.0


def add_text(cell, layer, text, x, y, height=TEXT_HEIGHT):
    generator = db.TextGenerator.default_generator()
    scale = height / generator.dheight()
    region = generator.text(text, 0.001, scale).moved(round(x * 1000), round(y * 1000))
    cell.shapes(layer).insert(region)


def main():
    boxes_file, image_file = sys.argv[1:3]
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell('psch')
    layers = {}
    for number, name in enumerate(COLOURS):
        layers[name] = layout.layer(number, 0, name)
    areas = {}
    counts = {}
    die = None
    for line in open(boxes_file):
        kind, name, *corners = line.split()
        x1, y1, x2, y2 = (round(float(value) * 1000) for value in corners)
        key = name if kind == 'cell' else {'pin': 'text'}.get(kind, kind)
        if key not in layers:
            sys.exit(f'picture.py: no colour for {kind} {name}')
        if kind == 'cell':
            areas[key] = areas.get(key, 0) + (x2 - x1) * (y2 - y1) * 1e-6
            counts[key] = counts.get(key, 0) + 1
        if kind in ('core', 'die'):
            top.shapes(layers[key]).insert(db.Path([db.Point(x1, y1), db.Point(x2, y1), db.Point(x2, y2),
                                                    db.Point(x1, y2), db.Point(x1, y1)], 200))
            if kind == 'die':
                die = (x1 / 1000, y1 / 1000, x2 / 1000, y2 / 1000)
        else:
            top.shapes(layers[key]).insert(db.Box(x1, y1, x2, y2))
        if kind == 'macro':
            label = name.split('.')[1] if '.' in name else name
            top.shapes(layers['text']).insert(db.Text(label, db.Trans(db.Point((x1 + x2) // 2, (y1 + y2) // 2))))

    # legend right of the die: units, then what stays grey
    x = die[2] + 8
    y = die[3] - TEXT_HEIGHT
    step = TEXT_HEIGHT * 1.9
    add_text(top, layers['text'], 'cell area, um2', x, y)
    entries = [(name, name) for name in UNITS] + [(name, label) for name, (_, label) in GREYS.items()]
    for name, label in entries:
        y -= step
        if name == 'clock_tree':
            y -= step / 2
            add_text(top, layers['text'], 'not in a unit', x, y)
            y -= step
        top.shapes(layers[name]).insert(db.Box(round(x * 1000), round(y * 1000),
                                               round((x + TEXT_HEIGHT) * 1000), round((y + TEXT_HEIGHT) * 1000)))
        add_text(top, layers['text'], f'{label}  {areas.get(name, 0):,.0f}', x + TEXT_HEIGHT * 1.6, y)
    y -= step
    top.shapes(layers['macro']).insert(db.Box(round(x * 1000), round(y * 1000),
                                              round((x + TEXT_HEIGHT) * 1000), round((y + TEXT_HEIGHT) * 1000)))
    add_text(top, layers['text'], 'SRAM macros, by instance', x + TEXT_HEIGHT * 1.6, y)
    y -= step * 1.5
    for line in ('Gates carry the unit of the nearest', 'register or SRAM that they feed.'):
        add_text(top, layers['text'], line, x, y, TEXT_HEIGHT * 0.8)
        y -= step * 0.8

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
    view.save_image(image_file, int(sys.argv[3]) if len(sys.argv) > 3 else 2100, int(sys.argv[4]) if len(sys.argv) > 4 else 1050)


if __name__ == '__main__':
    main()
