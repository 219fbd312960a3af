set expect {^FAIL settings: sram_halo is '[0-9.]+um', not a number}
regsub {(\nset sram_halo [0-9.]+)} $settings {\1um} settings
