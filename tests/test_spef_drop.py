"""flow/spef_drop.py on the hand-written case in tests/cases/spef_drop"""

import subprocess
import sys
from pathlib import Path

CASE = Path(__file__).parent / "cases" / "spef_drop"
SCRIPT = Path(__file__).parent.parent / "flow" / "spef_drop.py"


def run(source, target):
    return subprocess.run([sys.executable, str(SCRIPT), str(CASE / source), str(CASE / "names.txt"), str(target)],
                          capture_output=True, text=True)


def test_named_nets_are_dropped(tmp_path):
    out = tmp_path / "out.spef"
    result = run("in.spef", out)
    assert result.returncode == 0, result.stderr
    assert "2 nets dropped, 1 named nets not in" in result.stdout
    text = out.read_text()
    assert "*D_NET *1 " in text
    assert "*D_NET *2 " not in text and "*D_NET *3 " not in text
    # the name map and the kept net stay whole
    assert "*3 clknet_0_u_b\\/_7_" in text
    assert text.count("*END") == 1
    assert "1 *4:Y *5:A 10" in text


def test_file_cut_inside_a_dropped_net_fails(tmp_path):
    result = run("cut.spef", tmp_path / "out.spef")
    assert result.returncode != 0
    assert "ends inside a dropped net" in result.stderr
