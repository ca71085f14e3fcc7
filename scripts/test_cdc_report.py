import json
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CHECK = ROOT / "scripts" / "cdc_report.py"


def path(source, sink, *delays):
    return {"from": source, "to": sink,
            "path": [{"delay": d, "from": "a", "to": "b", "type": "routing"} for d in delays]}


def run(tmp_path, report):
    file = tmp_path / "report.json"
    file.write_text(json.dumps(report))
    result = subprocess.run([sys.executable, str(CHECK), str(file)], capture_output=True, text=True,
                            timeout=60)
    return result.returncode, result.stdout + result.stderr


def test_short_crossings_pass(tmp_path):
    code, out = run(tmp_path, {"critical_paths": [
        path("posedge core_clk", "posedge core_clk", 5.0, 4.0),
        path("posedge core_clk", "posedge ctrl_clk", 0.4, 1.8),
        path("posedge u_chan0.adc_sclk", "posedge core_clk", 0.4, 2.0)]})
    assert code == 0, out
    assert "| posedge core_clk | posedge ctrl_clk | 2.20 | 8.33 | ok |" in out


def test_long_crossing_fails(tmp_path):
    code, out = run(tmp_path, {"critical_paths": [
        path("posedge u_chan1.adc_sclk", "posedge core_clk", 0.4, 8.5)]})
    assert code == 1
    assert "above 8.33 ns" in out


def test_unknown_clock_fails(tmp_path):
    code, out = run(tmp_path, {"critical_paths": [path("posedge mystery", "posedge core_clk", 1.0)]})
    assert code == 1
    assert "unknown clock" in out


def test_missing_section_fails(tmp_path):
    code, out = run(tmp_path, {"fmax": {}})
    assert code == 1
    assert "no critical_paths" in out


def test_no_crossing_fails(tmp_path):
    code, out = run(tmp_path, {"critical_paths": [path("posedge core_clk", "posedge core_clk", 3.0)]})
    assert code == 1
    assert "no crossing" in out


def test_missing_report_fails(tmp_path):
    result = subprocess.run([sys.executable, str(CHECK), str(tmp_path / "none.json")],
                            capture_output=True, text=True, timeout=60)
    assert result.returncode == 1


def test_port_paths_are_listed_apart(tmp_path):
    code, out = run(tmp_path, {"critical_paths": [
        path("<async>", "posedge core_clk", 3.2),
        path("posedge u_chan2.adc_sclk", "<async>", 4.0),
        path("posedge core_clk", "posedge ctrl_clk", 2.6)]})
    assert code == 0, out
    assert "| <async> | posedge core_clk | 3.20 |" in out
    assert "| posedge u_chan2.adc_sclk | <async> | 4.00 |" in out


def test_port_path_to_an_unknown_clock_fails(tmp_path):
    code, out = run(tmp_path, {"critical_paths": [
        path("<async>", "posedge mystery", 1.0),
        path("posedge core_clk", "posedge ctrl_clk", 2.6)]})
    assert code == 1
    assert "unknown clock" in out


def test_port_paths_alone_are_no_crossing(tmp_path):
    code, out = run(tmp_path, {"critical_paths": [path("<async>", "posedge core_clk", 3.2)]})
    assert code == 1
    assert "no crossing" in out
