import os
import subprocess
import sys

build = os.environ["FLOW_BUILD"]
top = os.environ["TOP"]
flow_home = os.environ["FLOW_HOME"]
platform = f"{flow_home}/platforms/asap7"

# KLAYOUT TECHNOLOGY
lefs = [f"{platform}/lef/asap7_tech_1x_201209.lef"]
lefs += [f"{platform}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "R", "SL")]
lefs += [f"{platform}/lef/{macro}.lef" for macro in ("fakeram_256x128", "fakeram_256x64", "fakeregfile_32x46")]
subprocess.run([sys.executable, f"{flow_home}/util/generate_klayout_tech.py", "--template", f"{platform}/KLayout/asap7.lyt",
                "--output", f"{build}/klayout.lyt", "--lef-files", *lefs, "--reference-dir", build], check=True)

# STREAM OUT
# The kit's macros have abstracts only, so their cells stay empty in the GDS.
cells = " ".join(f"{platform}/gds/asap7sc7p5t_28_{vt}_220121a.gds" for vt in ("L", "R", "SL"))
environment = dict(os.environ, GDS_ALLOW_EMPTY="fake.*")
result = subprocess.run(["klayout", "-zz", "-rd", f"design_name={top}", "-rd", f"in_def={build}/final.def",
                         "-rd", f"in_files={cells}", "-rd", "seal_file=", "-rd", f"out_file={build}/final.gds",
                         "-rd", f"tech_file={build}/klayout.lyt", "-rd", "layer_map=",
                         "-r", f"{flow_home}/util/def2stream.py"], env=environment)
if result.returncode != 0 or not os.path.exists(f"{build}/final.gds"):
    sys.exit("GDS stream-out failed")
