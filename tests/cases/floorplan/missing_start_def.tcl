set expect {^FAIL input: START_DEF \S+ cannot be read}
set missing START_DEF
