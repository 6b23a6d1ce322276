6df99d8f6e5b1db95426844e3ff20237  build/flow/final/binner.odb
