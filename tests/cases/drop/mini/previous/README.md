# Chains of the mini block before the drop

`scan.def` and `scan.stil` are generated files: the chains of the mini block's tool branch after the post-CTS
reorder, made by the tool and flow of commit 16cb56c in the stages that `make mini-drop-previous` runs (the branch
up to the clock-tree pass), and copied from its reorder folder. The mini drop is restitched from them, as a block's drop is restitched from
the chains that its pattern generation was set up on, so they are kept as they are when the tool changes.

| file | sha256 |
|---|---|
| scan.def | 733ba16b49859a3d142378c21026f1baae2a7de780a01f5a228bd675d45b83d9 |
| scan.stil | 572cd1b624b5d4d318ae4a756e2bbf039caf5e561371d4c8eb2fc1bd41381baf |
