import glob
import json
import os

if os.path.exists("design.json"):
    with open("design.json") as handle:
        print(" ".join(json.load(handle)["files"]))
else:
    print(" ".join(sorted(glob.glob("rtl/*.sv"))))
