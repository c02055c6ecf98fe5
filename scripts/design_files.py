#!/usr/bin/env python3
# =============================================================================
# design_files.py - list a level's RTL files from its design file
# =============================================================================

import json
import sys
from pathlib import Path

root = Path(__file__).resolve().parent.parent
design = json.loads((root / "designs" / f"{sys.argv[1]}.json").read_text())
print(" ".join(design["files"]))
