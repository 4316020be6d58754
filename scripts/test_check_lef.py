# ===========================================================================
# test_check_lef.py : top abstract's M9 blockage and its check
# ===========================================================================

#   python3 -m pytest -q scripts/test_check_lef.py

import subprocess
import sys
from pathlib import Path

SUPPLY = Path(__file__).with_name("supply_pins_lef.py")
CHECK = Path(__file__).with_name("check_lef.py")

# The top's outline and core with one pin on each edge, one strap of each
# rail on M9, and the abstract as written: the grid below M9 in the supply
# pins and the straps repeated among the obstructions.
CORE = "1.296 1.35 550.854 190.89"
LEF = f"""VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

VIA ttag_top_via8_9
  VIARULE M9_M8 ;
  CUTSIZE 0.08 0.08 ;
  LAYERS M8 V8 M9 ;
END ttag_top_via8_9

MACRO ttag_top
  FOREIGN ttag_top 0 0 ;
  CLASS BLOCK ;
  SIZE 552.2 BY 192.46 ;
  PIN jet_in_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 90 0.48 90.024 ;
    END
  END jet_in_valid
  PIN trig_out_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  551.72 90 552.2 90.024 ;
    END
  END trig_out_valid
  PIN ro_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  40 191.98 40.024 192.46 ;
    END
  END ro_valid
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  21.1 0 21.164 0.48 ;
    END
  END clk
  PIN VDD
    USE POWER ;
    DIRECTION INOUT ;
    PORT
      LAYER M9 ;
        RECT  4.1 2.45 5.9 189.05 ;
      LAYER M8 ;
        RECT  1.296 10 550.854 11.8 ;
      VIA 5 10.9 ttag_top_via8_9 ;
    END
  END VDD
  PIN VSS
    USE GROUND ;
    DIRECTION INOUT ;
    PORT
      LAYER M9 ;
        RECT  9.1 5.25 10.9 186.25 ;
    END
  END VSS
  OBS
""" + "".join(f"""    LAYER M{layer} ;
     RECT  {CORE} ;
""" for layer in range(1, 9)) + """    LAYER M9 ;
     RECT  1.296 1.35 550.854 2.386 ;
     RECT  4.1 2.45 5.9 189.05 ;
     RECT  9.1 5.25 10.9 186.25 ;
     RECT  1.296 189.114 550.854 190.89 ;
  END
END ttag_top

END LIBRARY
"""


def run(script, *arguments):
    result = subprocess.run([sys.executable, str(script), *map(str, arguments)],
                            capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def blocked(tmp_path):
    """The abstract after the supply pins' post-processing."""
    path = tmp_path / "ttag_top.lef"
    path.write_text(LEF)
    status, output = run(SUPPLY, path, "M9")
    assert status == 0, output
    return path, output


def test_blockage_fills_the_outline(tmp_path):
    path, output = blocked(tmp_path)
    assert "2 supply pins keep 2 shapes on M9, 2 shapes and vias on other layers dropped" in output
    assert "4 M9 obstruction rectangles replaced by 7" in output
    text = path.read_text()
    assert "RECT  0 0 552.2 2.45 ;" in text
    assert "RECT  0 189.05 552.2 192.46 ;" in text
    status, output = run(CHECK, path)
    assert status == 0, output
    assert "gap 0.000 um2, overlap 0.000 um2" in output
    assert output.strip().endswith("PASS check_lef ttag_top.lef")


def test_blockage_is_idempotent(tmp_path):
    path, _ = blocked(tmp_path)
    first = path.read_text()
    status, output = run(SUPPLY, path, "M9")
    assert status == 0, output
    assert path.read_text() == first


def test_abstract_as_written_fails(tmp_path):
    path = tmp_path / "ttag_top.lef"
    path.write_text(LEF)
    status, output = run(CHECK, path)
    assert status == 1
    assert "not understood: VIA 5 10.9 ttag_top_via8_9 ;" in output
    path.write_text(LEF.replace("      VIA 5 10.9 ttag_top_via8_9 ;\n", ""))
    status, output = run(CHECK, path)
    assert status == 1
    assert "supply pin VDD has 1 shapes on M8, not only on M9" in output
    assert "um2 of the outline open" in output
    assert "obstructions and supply shapes overlap by 661.680 um2" in output


def test_missing_obstruction_fails(tmp_path):
    path, _ = blocked(tmp_path)
    path.write_text(path.read_text().replace("     RECT  0 0 552.2 2.45 ;\n", ""))
    status, output = run(CHECK, path)
    assert status == 1
    assert output.strip().splitlines()[-1] == \
        "FAIL check_lef ttag_top.lef: M9 leaves 1,352.890 um2 of the outline open"


def test_pin_on_wrong_layer_or_edge_fails(tmp_path):
    path, _ = blocked(tmp_path)
    text = path.read_text()
    path.write_text(text.replace("LAYER M4 ;\n        RECT  0 90", "LAYER M5 ;\n        RECT  0 90"))
    status, output = run(CHECK, path)
    assert status == 1
    assert "pin jet_in_valid on M5, not on M4 or M6" in output.splitlines()[-1]
    path.write_text(text.replace("RECT  21.1 0 21.164 0.48", "RECT  21.1 0.1 21.164 0.48"))
    status, output = run(CHECK, path)
    assert status == 1
    assert "pin clk not on the south edge" in output.splitlines()[-1]


def test_open_core_below_m9_fails(tmp_path):
    path, _ = blocked(tmp_path)
    path.write_text(path.read_text().replace(f"LAYER M3 ;\n     RECT  {CORE} ;\n", ""))
    status, output = run(CHECK, path)
    assert status == 1
    assert "M3 leaves 104,163.223 um2 of the core open" in output


def test_unreadable_input_fails(tmp_path):
    path, _ = blocked(tmp_path)
    text = path.read_text()
    for bad in (text.replace("RECT  0 0 552.2 2.45 ;", "POLYGON 0 0 552.2 0 552.2 2.45 ;"),
                text.replace("END LIBRARY", ""),
                text.replace("DATABASE MICRONS 1000 ;", "DATABASE MICRONS 1000")):
        path.write_text(bad)
        status, output = run(CHECK, path)
        assert status == 1
        assert output.splitlines()[-1].startswith("FAIL check_lef ttag_top.lef: cannot read")
    status, output = run(CHECK, tmp_path / "missing.lef")
    assert status == 1
    assert "cannot read" in output
