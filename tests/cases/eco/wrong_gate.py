"""Revision 2 with counter 0's event gate a NAND2 where it must be a NOR2."""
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
taps = rev2.taps
GATES = [(name, "nand2" if name == "event_0_gate" else kind, inputs, output)
         for name, kind, inputs, output in rev2.GATES]
