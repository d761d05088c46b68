"""Layout figures that OpenROAD reads from LEF and DEF."""

import json
import os
import subprocess
import tempfile

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), os.pardir, "flow", "lib", "layout_figures.tcl")
TIMEOUT_S = 900


class FiguresError(Exception):
    pass


def read_layout(def_path, lef_paths, shape_layers=(), header_only=False):
    """Figures of a DEF, or of the LEF files alone when def_path is None.

    With header_only, only the library, outline, rows and tracks of the DEF are written. Any warning or
    error of the reader fails, so a statement that it skipped never passes."""
    for path in [def_path, *lef_paths]:
        if path is not None and not os.path.isfile(path):
            raise FiguresError(f"cannot read {path}: No such file or directory")
    with tempfile.TemporaryDirectory() as folder:
        output = os.path.join(folder, "figures.json")
        environment = dict(os.environ, LAYOUT_LEF_FILES=" ".join(lef_paths), LAYOUT_DEF=def_path or "",
                           LAYOUT_JSON=output, LAYOUT_SHAPE_LAYERS=" ".join(shape_layers),
                           LAYOUT_HEADER_ONLY="1" if header_only else "0")
        command = ["openroad", "-threads", "1", "-no_splash", "-exit", SCRIPT]
        try:
            run = subprocess.run(command, env=environment, capture_output=True, text=True, timeout=TIMEOUT_S)
        except FileNotFoundError:
            raise FiguresError(f"{command[0]} not found")
        except subprocess.TimeoutExpired:
            raise FiguresError(f"OpenROAD did not read {def_path or 'the LEF files'} in {TIMEOUT_S} s")
        lines = (run.stdout + run.stderr).splitlines()
        faults = [line.strip() for line in lines if "[WARNING" in line or "[ERROR" in line or line.startswith("Error")]
        if run.returncode != 0 or faults or not os.path.isfile(output):
            raise FiguresError(f"OpenROAD could not read {def_path or ' '.join(lef_paths)} "
                               f"(exit status {run.returncode}): {'; '.join(faults[-3:]) or 'no figures written'}")
        with open(output) as handle:
            return json.load(handle)
