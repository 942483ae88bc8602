d2f02e470aa8f6ef8c103d99363327d7  mac_tile/final/mac_tile.def
d115f53d5268644e05c9bc1f5f6b2801  npu_cluster/final/npu_cluster.def
