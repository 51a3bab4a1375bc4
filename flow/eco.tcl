# Samoa-RCE engineering changes
