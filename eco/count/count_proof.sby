[tasks]
prove
cover

[options]
prove: mode prove
cover: mode cover
cover: depth 4

[engines]
prove: abc pdr
cover: smtbmc z3

[script]
read_slang --top count_proof zl_sync.sv zl_csr.sv count_proof.sv
prep -top count_proof
async2sync

[files]
zl_sync.sv
zl_csr.sv
count_proof.sv
