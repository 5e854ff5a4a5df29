# ============================================================================
# rev12_design.py    design.json of the patched copy, from the root
# ============================================================================

import json
import sys

source, target, folder = sys.argv[1:4]
design = json.load(open(source))


def moved(names):
    return [f"{folder}/{name}" for name in names]


# Sources, model and bench of the copy; the specification, flow and
# constraints stay those of the checkout
design["files"] = moved(design["files"])
design["model"] = f"{folder}/{design['model']}"
bench = design["bench"]
for key in ("files", "inc", "data"):
    bench[key] = moved(bench.get(key, []))

# The bench opens its case files from the root, through this define
cases = bench.get("defines", {}).get("BAJADA_CM_CASES")
if cases is None:
    sys.exit("rev12_design.py: the patched bench has no BAJADA_CM_CASES define")
bench["defines"]["BAJADA_CM_CASES"] = '"' + folder + "/" + cases.strip('"') + '"'
design["generated"] = f"by eco/rev12_design.py from {source}"

with open(target, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
