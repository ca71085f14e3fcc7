import json

import pnr_settings


def placed(tmp_path, settings):
    path = tmp_path / "placed.json"
    path.write_text(json.dumps({"modules": {"top": {"settings": settings, "cells": {}}}}))
    return path


def test_replaces_stored_setting(tmp_path):
    src = placed(tmp_path, {"router": "router2", "timing_driven": "1"})
    out = tmp_path / "out.json"
    assert pnr_settings.main([str(src), str(out), "router=router1", "timing_driven=0"]) == 0
    settings = json.loads(out.read_text())["modules"]["top"]["settings"]
    assert settings == {"router": "router1", "timing_driven": "0"}


def test_unknown_setting_fails(tmp_path):
    src = placed(tmp_path, {"router": "router2"})
    assert pnr_settings.main([str(src), str(tmp_path / "out.json"), "routre=router1"]) == 1


def test_netlist_without_settings_fails(tmp_path):
    path = tmp_path / "placed.json"
    path.write_text(json.dumps({"modules": {"top": {"cells": {}}}}))
    assert pnr_settings.main([str(path), str(tmp_path / "out.json"), "router=router1"]) == 1
