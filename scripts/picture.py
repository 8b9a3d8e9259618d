import klayout.lay as lay


def save_picture(layout, styles, view_box, png_path, width):
    """Renders the layout's top cell to a PNG; each style is (source, colour, dither, frame width)."""
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("text-color", "#000000")
    index = view.create_layout(True)
    view.cellview(index).layout().assign(layout)
    view.cellview(index).cell = view.cellview(index).layout().top_cell()
    view.max_hier()
    for source, colour, dither, frame in styles:
        node = lay.LayerProperties()
        node.source = source
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = dither
        if frame is not None:
            node.width = frame
        view.insert_layer(view.end_layers(), node)
    view.zoom_box(view_box)
    view.save_image(png_path, width, int(width * view_box.height() / view_box.width()))
