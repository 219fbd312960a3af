# four lanes: outline from the first synthesis at four lanes, frozen with the RTL
set frozen_core_size {246.402 123.390}
