#!/bin/sh
set -eu

# apply.sh SRC
# The patched copy of release 1.3: the frozen RTL, bench, model and cases of release 1.2, copied to SRC
# with eco/release13.patch applied, and a design file whose paths lead into SRC. The frozen files are
# not changed.
src=$1
rm -rf "$src"
mkdir -p "$src/tests"
cp -r rtl tb model designs "$src/"
cp -r tests/cases "$src/tests/"
patch -s -p1 -d "$src" <eco/release13.patch
python3 - "$src" <<'PY'
import json, sys
src = sys.argv[1]
spec = json.load(open(f"{src}/designs/weever_demod.json"))
spec["files"] = [f"{src}/{name}" for name in spec["files"]]
spec["inc"] = [f"{src}/{name}" for name in spec["inc"]]
bench = spec["bench"]
bench["files"] = [f"{src}/{name}" for name in bench["files"]]
bench["inc"] = [f"{src}/{name}" for name in bench["inc"]]
bench["data"] = [f"{src}/{name}" for name in bench["data"]]
bench["plusargs"] = [f"{args} +cases={src}/tests/cases" for args in bench["plusargs"]]
json.dump(spec, open(f"{src}/designs/weever_demod_eco1.json", "w"), indent=2)
PY
