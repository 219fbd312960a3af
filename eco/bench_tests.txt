# Revision 2 adds no run, because the bench keeps twelve. The patched bench runs
# +test=freeze after +test=latency and +test=freeze_resets after +test=both_resets.
