import json
import sys

# The change's design description: the released one, with the patched copies of the RTL, model
# and bench, and the flag test added to the bench's runs.
source, copy, output = sys.argv[1:4]
with open(source) as source_file:
    design = json.load(source_file)

design["files"] = [f"{copy}/{name}" for name in design["files"]]
design["model"] = f"{copy}/{design['model']}"
design["bench"]["files"] = [f"{copy}/{name}" for name in design["bench"]["files"]]
if "+test=flag" not in design["bench"]["plusargs"]:
    design["bench"]["plusargs"].append("+test=flag")

with open(output, "w") as output_file:
    json.dump(design, output_file, indent=2)
    output_file.write("\n")
