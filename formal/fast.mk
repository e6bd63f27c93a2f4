# Formal checks of release 3.0
