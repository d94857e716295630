bba3262f79c5d721d69e44bbf50edac1e9ae1e3f3e4586c6b82a383a31969a58  build/flow/final.def
231a00900cf6512fcb44434689fca802682b5a65a01684c0bd5c3dccc020a596  build/eco/final.def
