# Cascabel-DFS reference model
