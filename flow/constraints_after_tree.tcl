# Port budgets count from the mean clock arrival, which exists only once the tree is built. The
# constraints that the flow writes between stages lose the reference pins of those budgets, so
# every stage after the tree reads the project's constraints again.
# They are read into a mode of their own, which starts empty. Read over the stage's copy, every port
# delay without -add_delay first removed the other clock's delay and the next line set it back,
# with ten warnings a stage, and each clock group was declared once more.
set ::clock_tree_built 1
read_sdc -mode after_tree $::env(CONSTRAINTS_SDC)
