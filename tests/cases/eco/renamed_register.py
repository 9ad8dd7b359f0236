# ------------------------------------------------------------------
# renamed_register.py
# Bad netlist: one register instance renamed
# ------------------------------------------------------------------
#
# Copies a netlist with the instance of u_reg_port.sticky[2] renamed, as
# a hand edit that the change file does not declare would do. The
# register map must fail on the copy (make eco-fails).

import sys

OLD = "\\u_reg_port.sticky[2]$_DFF_PP0_ "
NEW = "u_reg_port_sticky_2 "

source, target = sys.argv[1:3]
text = open(source).read()
if text.count(OLD) != 1:
    sys.exit("ERROR: %d instances named %s in %s" % (text.count(OLD), OLD.strip(), source))
with open(target, "w") as out:
    out.write(text.replace(OLD, NEW))
print("renamed_register: %s renamed %s" % (OLD.strip(), NEW.strip()))
