{
  "files": ["tb/dpda_tb_readback.sv"],
  "plusargs": ["+test=readback +seed=6", "+test=cut_write +seed=7"]
}
