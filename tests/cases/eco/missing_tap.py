"""Revision 2 with one more gate on a function that no net of the base carries."""
import importlib.util
import os

spec = importlib.util.spec_from_file_location(
    "rev2", os.path.join(os.path.dirname(__file__), "..", "..", "..", "eco", "rev2.py"))
rev2 = importlib.util.module_from_spec(spec)
spec.loader.exec_module(rev2)

ADDRESS_WORDS = rev2.ADDRESS_WORDS
BIAS = rev2.BIAS
FLOPS = rev2.FLOPS
REWIRE = rev2.REWIRE


def taps(s):
    found = rev2.taps(s)
    found["data_bits_1_and_2"] = s.p("apb_pwdata[1]") & s.p("apb_pwdata[2]")
    return found


GATES = rev2.GATES + [("orphan", "inv", ["data_bits_1_and_2"], "orphan_n")]
