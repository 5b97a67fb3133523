# Layout tool settings

# Hold the steps to the same effort in every run.
set_effort normal
