"""Render a DEF with its LEFs to a PNG picture for runs/ and the README."""
import argparse

import klayout.db as db
import klayout.lay as lay


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--width", type=int, default=1200)
    parser.add_argument("--height", type=int, default=400)
    parser.add_argument("--hide-power", action="store_true", help="leave out special nets (power straps and rails)")
    args = parser.parse_args()

    options = db.LoadLayoutOptions()
    options.lefdef_config.macro_resolution_mode = 1
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False
    options.lefdef_config.produce_special_routing = not args.hide_power

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.load_layout(args.def_file, options, True)
    view.max_hier()
    view.zoom_fit()
    view.save_image(args.png, args.width, args.height)


if __name__ == "__main__":
    main()
