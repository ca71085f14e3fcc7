import pathlib
import subprocess
import sys

from bfmodel import aligner, ddc, ddc_halfband, scenario, secded, slice as bfslice

ROOT = pathlib.Path(__file__).resolve().parent.parent


def test_coefficient_images_match_their_generator():
    result = subprocess.run([sys.executable, str(ROOT / "scripts" / "gen_coef_tables.py"), "--check"],
                            capture_output=True, text=True)
    assert result.returncode == 0, result.stderr


def test_halfband_image_holds_the_default_design_in_both_banks():
    words = [int(line, 16) for line in (ROOT / "rtl/gen/halfband_table.mem").read_text().splitlines()
             if not line.startswith("//")]
    data = ddc.coef_words(ddc_halfband.HALFBAND)
    assert len(words) == 2 * len(data)
    assert words == [secded.encode(d, ddc.COEF_DATA_BITS) for d in data] * 2


def test_fracdelay_image_holds_the_default_sets_in_both_banks():
    words = [int(line, 16) for line in (ROOT / "rtl/gen/fracdelay_table.mem").read_text().splitlines()
             if not line.startswith("//")]
    assert words == bfslice.table_image("FRAC", [aligner.default_sets()] * 2)


def test_only_tables_off_their_bitstream_content_are_preloaded():
    data = {"run": {"ticks": 20000, "start": 14000}, "config": {"tables": {"HB": {"all": "default", 1: [-60, 320, -1030, 2590,
            -5650, 11500, -24370, 82240]}}}}
    scn = scenario.Scenario(data, name="preloads")
    plan = bfslice.Plan(scn)
    assert bfslice.from_bitstream("HB", plan.tables[("HB", 0)])
    assert not bfslice.from_bitstream("HB", plan.tables[("HB", 1)])
    assert bfslice.from_bitstream("FRAC", plan.tables[("FRAC", 2)])
    assert not bfslice.from_bitstream("PRI", plan.tables[("PRI", 0)])
