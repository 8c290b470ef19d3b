# Antenna measure on a routed net drawn here

import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).resolve().parent.parent / "antenna_lef.py"

LEF = """
LAYER Metal1
  TYPE ROUTING ;
  WIDTH 0.2 ;
  ANTENNACUMAREARATIO 200 ;
END Metal1
LAYER Via1
  TYPE CUT ;
END Via1
LAYER Metal2
  TYPE ROUTING ;
  WIDTH 0.2 ;
  ANTENNACUMAREARATIO 200 ;
END Metal2
LAYER Via2
  TYPE CUT ;
END Via2
LAYER Metal3
  TYPE ROUTING ;
  WIDTH 0.2 ;
  ANTENNACUMAREARATIO 200 ;
END Metal3
VIA Via1 DEFAULT
  LAYER Metal1 ;
    RECT -0.1 -0.1 0.1 0.1 ;
  LAYER Via1 ;
    RECT -0.05 -0.05 0.05 0.05 ;
  LAYER Metal2 ;
    RECT -0.1 -0.1 0.1 0.1 ;
END Via1
VIA Via2 DEFAULT
  LAYER Metal2 ;
    RECT -0.1 -0.1 0.1 0.1 ;
  LAYER Via2 ;
    RECT -0.05 -0.05 0.05 0.05 ;
  LAYER Metal3 ;
    RECT -0.1 -0.1 0.1 0.1 ;
END Via2
MACRO inv
  SIZE 2 BY 2 ;
  PIN A
    DIRECTION INPUT ;
    ANTENNAGATEAREA 0.2 LAYER Metal1 ;
    PORT
      LAYER Metal1 ;
        RECT 0.4 0.9 0.6 1.1 ;
    END
  END A
  PIN Y
    DIRECTION OUTPUT ;
    ANTENNADIFFAREA 0.7 LAYER Metal1 ;
    PORT
      LAYER Metal1 ;
        RECT 0.9 0.9 1.1 1.1 ;
    END
  END Y
END inv
MACRO diode
  SIZE 1 BY 2 ;
  PIN A
    DIRECTION INPUT ;
    ANTENNADIFFAREA 2.0 LAYER Metal1 ;
    PORT
      LAYER Metal1 ;
        RECT 0.4 0.9 0.6 1.1 ;
    END
  END A
END diode
"""

# The driver's output rises to Metal2, hops over Metal3, and runs 340 um on
# Metal2 to the gate: on Metal2 the gate's piece holds 68 um2 over 0.2 um2 of
# gate, and the driver joins it only on Metal3.
ROUTE = """      + ROUTED Metal1 ( 1000 1000 ) Via1
      NEW Metal2 ( 1000 1000 ) ( 5000 1000 ) Via2
      NEW Metal3 ( 5000 1000 ) ( 10000 1000 ) Via2
      NEW Metal2 ( 10000 1000 ) ( 350500 1000 ) Via1
"""


def draw(tmp_path, diode, via="Via1"):
    components = ["    - drv inv + PLACED ( 0 0 ) N ;", "    - rcv inv + PLACED ( 350000 0 ) N ;"]
    pins = "( drv Y ) ( rcv A )"
    route = ROUTE.replace("( 350500 1000 ) Via1", f"( 350500 1000 ) {via}")
    if diode:
        components.append("    - dio diode + PLACED ( 352000 0 ) N ;")
        pins += " ( dio A )"
        route += "      NEW Metal1 ( 350500 1000 ) ( 352500 1000 )\n"
    text = "\n".join([
        "VERSION 5.8 ;", "DESIGN t ;", "UNITS DISTANCE MICRONS 1000 ;",
        f"COMPONENTS {len(components)} ;", *components, "END COMPONENTS",
        "NETS 1 ;", f"    - n1 {pins} + USE SIGNAL", route.rstrip() + " ;", "END NETS", "END DESIGN", ""])
    (tmp_path / "t.lef").write_text(LEF)
    (tmp_path / "t.def").write_text(text)


def run(tmp_path, *extra):
    done = subprocess.run([sys.executable, str(SCRIPT), str(tmp_path / "t.def"), "--lef", str(tmp_path / "t.lef"),
                           "--limit", "220", *extra], capture_output=True, text=True, timeout=60)
    return done.returncode, done.stdout + done.stderr


def test_gate_behind_a_hop_fails(tmp_path):
    draw(tmp_path, diode=False)
    code, out = run(tmp_path, "--misses", str(tmp_path / "misses.txt"), "--mend-above", "200")
    assert code == 1, out
    assert "rcv/A (net n1)" in out
    assert "cumulative 341 on Metal2" in out
    assert "antenna lef: cumulative: 1 gates above 200" in out
    assert (tmp_path / "misses.txt").read_text().startswith("antenna rcv/A lef ")


def test_diode_beside_the_gate_passes(tmp_path):
    draw(tmp_path, diode=True)
    code, out = run(tmp_path)
    assert code == 0, out
    assert "cumulative: 0 gates above 200" in out
    assert "summed: 0 gates above 200" in out


def test_unknown_via_cannot_run(tmp_path):
    draw(tmp_path, diode=False, via="ViaX")
    code, out = run(tmp_path)
    assert code == 2, out
    assert "cannot run: via ViaX" in out
