# Simulator and layout command lines of the project's own checks
# The scripts fill in {files} and {top}, and for net activity {saif}, {scope} and {from_ps}. Plusargs follow.

CHECK_SIM = poppy sim --threads $(CHECK_THREADS) -nospecify --top {top} -f {files}
CHECK_SIM_ACTIVITY = $(CHECK_SIM) --activity {saif} --activity-scope {scope} --activity-from {from_ps}

CHECK_LAYOUT = laypnr -threads $(CHECK_THREADS) -exit
