fb4cdefc4586230662e6d89061509c90  build/eco1/flow/final/binner.odb
de60d114ca207f6e8c7e2234d66b67a6  build/eco1/flow/final/binner.v
