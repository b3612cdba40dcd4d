# The top's database of record, the closure round on the flow's final database (make top-fix). The base
# sign-off times it, and the late revision is made from it and held to it.
[vars]
record = "build/top_fix/results"
