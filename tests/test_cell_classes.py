# ============================================================================
# test_cell_classes.py : the hold-buffer limit of scripts/cell_classes.py
# ============================================================================
"""The cell-class script holds a DEF's hold buffers to --max-hold. These
tests run it on small DEFs: at the limit it passes, over it and on a DEF
cut off before its end it fails."""

import pathlib
import subprocess
import sys

SCRIPT = pathlib.Path(__file__).resolve().parent.parent / "scripts" / "cell_classes.py"


def write_def(path, holds, ended=True):
    lines = ["VERSION 5.8 ;", "DESIGN tiny ;", "UNITS DISTANCE MICRONS 1000 ;",
             f"COMPONENTS {holds + 1} ;",
             "    - reg0 SDFHx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;"]
    for index in range(holds):
        lines.append(f"    - hold{index} HB4xp67_ASAP7_75t_R + PLACED ( 0 0 ) N ;")
    lines.append("END COMPONENTS")
    if ended:
        lines.append("END DESIGN")
    path.write_text("\n".join(lines) + "\n")


def run(def_file, limit):
    return subprocess.run([sys.executable, str(SCRIPT), "--max-hold", str(limit), str(def_file)],
                          capture_output=True, text=True)


def test_at_the_limit_passes(tmp_path):
    write_def(tmp_path / "a.def", 3)
    result = run(tmp_path / "a.def", 3)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "PASS" in result.stdout and "3 hold buffers" in result.stdout


def test_over_the_limit_fails(tmp_path):
    write_def(tmp_path / "a.def", 4)
    result = run(tmp_path / "a.def", 3)
    assert result.returncode == 1
    assert "FAIL" in result.stdout


def test_cut_off_def_fails(tmp_path):
    write_def(tmp_path / "a.def", 1, ended=False)
    result = run(tmp_path / "a.def", 3)
    assert result.returncode != 0
    assert "ends before END DESIGN" in result.stderr
