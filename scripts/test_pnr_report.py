import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
REPORT = ROOT / "scripts" / "pnr_report.py"

CLOCKS = [("$glbnet$core_clk", 121.3, 120.0), ("$glbnet$ctrl_clk", 80.2, 50.0),
          ("$glbnet$adc_sclk[0]", 150.1, 120.0), ("$glbnet$adc_sclk[1]", 150.1, 120.0),
          ("$glbnet$adc_sclk[2]", 150.1, 120.0), ("$glbnet$adc_sclk[3]", 150.1, 120.0),
          ("$glbnet$core_clk_q", 300.0, 120.0), ("u_link.eclk", 290.5, 240.0)]


def log(clocks=CLOCKS, tail="Info: Program finished normally.\n", extra=""):
    lines = ["Info: Routing complete."]
    for name, achieved, required in clocks:
        verdict = "PASS" if achieved >= required else "FAIL"
        lines.append(f"Info: Max frequency for clock {' ' * (20 - len(name))}'{name}': "
                     f"{achieved:.2f} MHz ({verdict} at {required:.2f} MHz)")
    lines.append("Info:          TRELLIS_COMB: 64540/83640    77%")
    return "\n".join(lines) + "\n" + extra + tail


def run(tmp_path, text):
    file = tmp_path / "route.log"
    file.write_text(text)
    result = subprocess.run([sys.executable, str(REPORT), str(file)], capture_output=True, text=True,
                            timeout=60)
    return result.returncode, result.stdout + result.stderr


def test_all_clocks_met(tmp_path):
    code, out = run(tmp_path, log())
    assert code == 0, out
    assert "| $glbnet$core_clk | 121.3 | 120.0 | 120.00 | met |" in out
    assert "Hold violations reported: 0" in out
    assert "| TRELLIS_COMB | 64540 | 83640 |" in out


def test_missed_clock_fails(tmp_path):
    clocks = [(n, 52.0 if n == "$glbnet$core_clk" else a, r) for n, a, r in CLOCKS]
    code, out = run(tmp_path, log(clocks))
    assert code == 1
    assert "| $glbnet$core_clk | 52.0 | 120.0 | 120.00 | MISSED |" in out


def test_hold_violations_fail(tmp_path):
    extra = ("Info: 37 Hold/min time violations (showing 10 worst paths):\n"
             "ERROR: Hold/min time violation for clock 'core_clk':\n")
    code, out = run(tmp_path, log(extra=extra))
    assert code == 1
    assert "Hold violations reported: 37" in out


def test_missing_clock_fails(tmp_path):
    code, out = run(tmp_path, log([c for c in CLOCKS if "ctrl_clk" not in c[0]]))
    assert code == 1
    assert "no line for ctrl_clk in the report" in out


def test_default_constraint_fails(tmp_path):
    clocks = [(n, a, 12.0 if n == "$glbnet$adc_sclk[2]" else r) for n, a, r in CLOCKS]
    code, out = run(tmp_path, log(clocks))
    assert code == 1
    assert "| $glbnet$adc_sclk[2] | 150.1 | 120.0 | 12.00 | WRONG CONSTRAINT |" in out


def test_clock_outside_the_table_fails(tmp_path):
    code, out = run(tmp_path, log(CLOCKS + [("u_chan1.stray_clk", 400.0, 12.0)]))
    assert code == 1
    assert "| u_chan1.stray_clk | 400.0 | none | 12.00 | NOT IN THE CLOCK TABLE |" in out


def test_gearing_clocks_may_be_untimed(tmp_path):
    code, out = run(tmp_path, log([c for c in CLOCKS if "eclk" not in c[0]]))
    assert code == 0, out


def test_timed_gearing_clock_must_meet(tmp_path):
    clocks = [(n, 200.0 if n == "u_link.eclk" else a, r) for n, a, r in CLOCKS]
    code, out = run(tmp_path, log(clocks))
    assert code == 1
    assert "| u_link.eclk | 200.0 | 240.0 | 240.00 | MISSED |" in out


def test_unfinished_run_fails(tmp_path):
    text = log(tail="").replace("Info: Routing complete.\n", "")
    code, out = run(tmp_path, text)
    assert code == 1
    assert "did not finish routing" in out


def test_log_without_timing_fails(tmp_path):
    code, out = run(tmp_path, "Info: Routing complete.\nInfo: Program finished normally.\n")
    assert code == 1
    assert "no clock frequencies" in out


def test_missing_log_fails(tmp_path):
    result = subprocess.run([sys.executable, str(REPORT), str(tmp_path / "none.log")],
                            capture_output=True, text=True, timeout=60)
    assert result.returncode == 1
