import importlib.util
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "flow" / "common" / "pin_access.py"

spec = importlib.util.spec_from_file_location("pin_access", SCRIPT)
pin_access = importlib.util.module_from_spec(spec)
spec.loader.exec_module(pin_access)

# a 20 x 10 um block with a signal pin on each edge, each on its own layer
PINS = {
    "n_in": ("M5", "5.000 9.808 5.024 10.000"),
    "s_out": ("M3", "8.000 0.000 8.018 0.192"),
    "w_in": ("M4", "0.000 4.000 0.192 4.024"),
    "e_out": ("M6", "19.808 6.000 20.000 6.032"),
}

SUPPLY = """  PIN VDD
    USE POWER ;
    DIRECTION INOUT ;
    PORT
      LAYER M5 ;
        RECT  10 3 10.216 7 ;
      VIA 10.108 5 block_via5_6 ;
    END
  END VDD
"""

GROWN = {layer: ["0 0 20 10"] for layer in ("M2", "M3", "M4", "M5", "M6", "M7")}
GROWN["LVTN"] = ["1 1 19 9"]

EXACT = {
    "M3": ["8.000 0.000 8.018 3.000"],
    "M4": ["0.000 4.000 3.000 4.024", "4.000 9.600 7.000 9.624", "4.000 9.750 5.500 9.774"],
    "M5": ["5.000 8.000 5.024 10.000", "6.000 9.500 6.024 10.000", "10.000 2.000 10.024 8.000"],
    "M6": ["17.000 6.000 20.000 6.032", "19.500 9.500 20.000 9.532"],
}


def lef(obstructions, pins=PINS, extra=""):
    lines = ["VERSION 5.8 ;", "UNITS", "    DATABASE MICRONS 1000 ;", "END UNITS", "",
             "MACRO block", "  CLASS BLOCK ;", "  SIZE 20 BY 10 ;", SUPPLY.rstrip()]
    for name, (layer, rect) in pins.items():
        lines += [f"  PIN {name}", "    DIRECTION INPUT ;", "    USE SIGNAL ;", "    PORT",
                  f"      LAYER {layer} ;", f"        RECT  {rect} ;", "    END", f"  END {name}"]
    lines.append("  OBS")
    for layer, rects in obstructions.items():
        lines.append(f"    LAYER {layer} ;")
        lines += [f"     RECT  {rect} ;" for rect in rects]
    if extra:
        lines.append(extra)
    lines += ["  END", "END block", "END LIBRARY"]
    return "\n".join(lines) + "\n"


def run(tmp_path, grown=None, exact=None, options=()):
    (tmp_path / "grown.lef").write_text(grown or lef(GROWN))
    (tmp_path / "exact.lef").write_text(exact or lef(EXACT))
    out = tmp_path / "out.lef"
    result = subprocess.run([sys.executable, str(SCRIPT), "--grown", str(tmp_path / "grown.lef"),
                             "--exact", str(tmp_path / "exact.lef"), "--out", str(out), *options],
                            capture_output=True, text=True, timeout=60)
    return result, out


def obstructions(path):
    layers = {}
    layer = None
    inside = False
    for line in path.read_text().splitlines():
        words = line.split()
        if words == ["OBS"]:
            inside = True
        elif inside and words == ["END"]:
            inside = False
        elif inside and words[0] == "LAYER":
            layer = words[1]
            layers.setdefault(layer, [])
        elif inside and words[0] == "RECT":
            layers[layer].append(tuple(round(float(value), 3) for value in words[1:5]))
    return layers


def covers(rects, x, y):
    return any(x0 <= x <= x1 and y0 <= y <= y1 for x0, y0, x1, y1 in rects)


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def test_pins_on_every_edge_are_free(tmp_path):
    result, out = run(tmp_path)
    assert result.returncode == 0, result.stderr
    assert "north M5 1, south M3 1, west M4 1, east M6 1" in result.stdout
    layers = obstructions(out)
    openings = {"n_in": (0, -0.1, 0, 0), "s_out": (0, 0, 0, 0.1), "w_in": (0, 0, 0.1, 0), "e_out": (-0.1, 0, 0, 0)}
    for name, (layer, text) in PINS.items():
        pin = tuple(float(value) for value in text.split())
        opening = tuple(round(value + step, 3) for value, step in zip(pin, openings[name]))
        assert not any(overlap(opening, rect) for rect in layers[layer]), name
    assert SUPPLY in out.read_text()


def test_grown_input_fails_the_check(tmp_path):
    (tmp_path / "grown.lef").write_text(lef(GROWN))
    abstract, covered, closed = pin_access.blocked_pins(tmp_path / "grown.lef", 0.1)
    assert covered == set(PINS)
    assert closed == set(PINS)


def test_band_uses_exact_shapes(tmp_path):
    result, out = run(tmp_path)
    assert result.returncode == 0, result.stderr
    layers = obstructions(out)
    assert (6.0, 9.5, 6.024, 10.0) in layers["M5"]
    assert (5.0, 9.0, 5.024, 9.708) in layers["M5"]
    assert not covers(layers["M5"], 5.5, 9.5)
    assert not covers(layers["M4"], 0.5, 5.0)
    assert not covers(layers["M7"], 19.5, 5.0)
    assert covers(layers["M5"], 10.5, 5.0)
    assert covers(layers["M2"], 19.5, 9.5)
    assert layers["M6"].count((19.5, 9.5, 20.0, 9.532)) == 1
    assert layers["LVTN"] == [(1.0, 1.0, 19.0, 9.0)]


def test_cut_closed_where_band_layers_overlap(tmp_path):
    result, out = run(tmp_path)
    assert result.returncode == 0, result.stderr
    cuts = obstructions(out)["V4"]
    assert (6.0, 9.6, 6.024, 9.624) in cuts
    assert (5.0, 9.6, 5.024, 9.624) in cuts
    assert not any(overlap((5.0, 9.708, 5.024, 10.0), cut) for cut in cuts)


def test_fails_on_pin_off_the_edges(tmp_path):
    pins = dict(PINS, stray=("M5", "5.000 5.000 5.024 5.192"))
    result, _ = run(tmp_path, grown=lef(GROWN, pins), exact=lef(EXACT, pins))
    assert result.returncode != 0
    assert "pin stray on M5" in result.stderr and "lies on no edge" in result.stderr


@pytest.mark.parametrize("which", ["grown", "exact"])
def test_fails_on_unparsed_obstruction(tmp_path, which):
    bad = {"grown": lef(GROWN, extra="     POLYGON 1 1 2 1 2 2 ;"), "exact": lef(EXACT, extra="     POLYGON 1 1 2 1 2 2 ;")}
    result, _ = run(tmp_path, **{which: bad[which]})
    assert result.returncode != 0
    assert "unparsed line in OBS: POLYGON" in result.stderr


def test_fails_on_band_shallower_than_opening(tmp_path):
    result, _ = run(tmp_path, options=["--band", "0.25"])
    assert result.returncode != 0
    assert "reach past the 0.25 um band" in result.stderr


def test_check_on_output_catches_a_covered_pin(tmp_path, monkeypatch):
    (tmp_path / "grown.lef").write_text(lef(GROWN))
    (tmp_path / "exact.lef").write_text(lef(EXACT))
    monkeypatch.setattr(pin_access, "subtract_all", lambda rects, holes, pitch: list(rects))
    monkeypatch.setattr(sys, "argv", ["pin_access.py", "--grown", str(tmp_path / "grown.lef"),
                                      "--exact", str(tmp_path / "exact.lef"), "--out", str(tmp_path / "out.lef")])
    with pytest.raises(SystemExit, match="4 signal pins under an obstruction of their own layer"):
        pin_access.main()


@pytest.mark.parametrize("exact, message", [
    (lef(EXACT).replace("SIZE 20 BY 10", "SIZE 20 BY 12"), "differ in units or size"),
    (lef(EXACT, dict(PINS, w_in=("M4", "0.000 5.000 0.192 5.024"))), "differ in their signal pins"),
    (lef(dict(EXACT, V4=["5 9.6 5.024 9.624"])), "layers that the grown one lacks: V4"),
    (lef(EXACT).replace("  OBS\n", ""), "has no OBS section"),
])
def test_fails_on_abstracts_that_differ(tmp_path, exact, message):
    result, _ = run(tmp_path, exact=exact)
    assert result.returncode != 0
    assert message in result.stderr
