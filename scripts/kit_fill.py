"""Runs the kit's filler macros named in -rd names on the loaded layout, and writes it to -rd output."""

import os
import sys
import time

import pya


def fail(text):
    # KLayout ends with status 0 on sys.exit with a message.
    print(f"ERROR: {text}", flush=True)
    sys.exit(1)


start = time.time()
settings = {name: globals().get(name) for name in ("macros", "names", "output")}
missing = [name for name, value in settings.items() if not value]
if missing:
    fail(f"missing -rd {', '.join(missing)}")
view = pya.CellView.active()
if view is None or not view.is_valid():
    fail("no layout loaded")

for name in settings["names"].split():
    path = os.path.join(settings["macros"], f"sg13g2_filler_{name}.lym")
    if not os.path.isfile(path):
        fail(f"no {path}")
    print(f"sg13g2_filler_{name}", flush=True)
    pya.Macro(path).run()
    print(f"sg13g2_filler_{name} done after {time.time() - start:.0f} s, {pya.Timer.memory_size() / 2**20:.0f} MB", flush=True)

options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
view.layout().write(settings["output"], options)
