# lzms_top: the modes of release 1.0 (the base and its revisions), whose
# constraints take the core period of 1,176 ps by default

[[mode]]
name = "func"
sdc = ["constraints/lzms_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lzms_top.sdc"]
