"""Liberty files of a corner, kit cells and SRAM macros, as the flow's settings give them."""

import os
import subprocess

VARIABLES = {"SS": "SLOW_LIBS", "TT": "TYPICAL_LIBS", "FF": "FAST_LIBS"}
NAMES = {"slow": "SS", "typical": "TT", "fast": "FF"}


def corner_libs(corner):
    variable = VARIABLES[NAMES.get(corner, corner)]
    makefile = f"print:\n\t@echo $({variable}) $(MACRO_LIBS)\ninclude flow/settings.mk flow/backend.mk\n"
    environment = dict(os.environ)
    environment.setdefault("FLOW_HOME", "/opt/orfs/flow")
    result = subprocess.run(["make", "-s", "--no-print-directory", "-f", "-", "print"], input=makefile, text=True,
                            capture_output=True, env=environment)
    libs = result.stdout.split()
    missing = [lib for lib in libs if not os.path.isfile(lib)]
    if result.returncode or not libs or missing:
        raise RuntimeError(f"no Liberty list for corner {corner}: {result.stderr.strip() or missing}")
    return libs
