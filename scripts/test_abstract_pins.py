# ===========================================================================
# test_abstract_pins.py : pin wires joined to their pins in a block LEF
# ===========================================================================

#   python3 -m pytest -q scripts/test_abstract_pins.py

import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).with_name("abstract_pins.py")

# A 10 x 10 um block with its core at 1..9 um: pin a on M5 at the south
# edge with a via landing piece that overlaps its inner end, pin b beside
# it with a piece that runs on into the core, a wire of another net in the
# margin that touches no pin, and the core obstruction.
LEF = """VERSION 5.8 ;
MACRO block
  CLASS BLOCK ;
  SIZE 10 BY 10 ;
  PIN a
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  2 0 2.024 0.48 ;
    END
  END a
  PIN b
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  3 0 3.024 0.48 ;
    END
  END b
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M6 ;
        RECT  0 5 10 5.2 ;
      VIA 5 5.1 via6_7 ;
    END
  END VDD
  OBS
    LAYER M5 ;
     RECT  1 1 9 9 ;
     RECT  2 0.464 2.024 0.515 ;
     RECT  3 0.464 3.024 1.5 ;
     RECT  4 0.1 4.024 0.6 ;
    LAYER M6 ;
     RECT  0 5 10 5.2 ;
  END
END block
END LIBRARY
"""


def run(tmp_path, text):
    source = tmp_path / "in.lef"
    target = tmp_path / "out.lef"
    source.write_text(text)
    result = subprocess.run(
        [sys.executable, str(SCRIPT), str(source), str(target), "--core", "1", "1", "9", "9"],
        capture_output=True, text=True)
    return result, target


def section(text, start, end):
    return text[text.index(start):text.index(end, text.index(start))]


def test_pieces_join_their_pins(tmp_path):
    result, target = run(tmp_path, LEF)
    assert result.returncode == 0, result.stderr
    assert "2 obstruction rectangles joined to 2 pins, M5 2" in result.stdout
    out = target.read_text()
    assert "RECT  2 0.464 2.024 0.515 ;" in section(out, "PIN a", "END a")
    # Only the part outside the core joins; the rest stays an obstruction
    assert "RECT  3 0.464 3.024 1 ;" in section(out, "PIN b", "END b")
    obs = section(out, "OBS", "END block")
    assert "RECT  3 1 3.024 1.5 ;" in obs
    assert "RECT  2 0.464" not in obs
    # Another net's wire, the core obstruction and the supply stay
    assert "RECT  4 0.1 4.024 0.6 ;" in obs
    assert "RECT  1 1 9 9 ;" in obs
    assert "RECT  0 5 10 5.2 ;" in obs
    # A supply pin's placed via passes through
    assert "VIA 5 5.1 via6_7 ;" in section(out, "PIN VDD", "END VDD")


def test_piece_touching_two_pins_fails(tmp_path):
    # A piece that bridges pins a and b would be a short in the block
    bad = LEF.replace("RECT  4 0.1 4.024 0.6 ;", "RECT  2 0.2 3.024 0.3 ;")
    result, _ = run(tmp_path, bad)
    assert result.returncode != 0
    assert "touches pins" in result.stderr + result.stdout


def test_unknown_line_fails(tmp_path):
    bad = LEF.replace("RECT  4 0.1 4.024 0.6 ;", "POLYGON 4 0.1 4 0.6 4.02 0.6 ;")
    result, _ = run(tmp_path, bad)
    assert result.returncode != 0
    assert "not understood" in result.stderr + result.stdout
